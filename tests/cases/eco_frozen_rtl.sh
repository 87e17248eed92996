#!/bin/bash
# deliberate test bug: release 1.2's copy of the sources without its RTL patch, so the sequencer of release 1.1
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

rm eco/rtl.patch
make eco-source
grep -q 'map_idle' build/eco/src/rtl/dcu_release_seq.sv || { echo "the copy still holds the patched sequencer"; exit 1; }
