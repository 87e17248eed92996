#!/bin/bash
# deliberate test bug: G3's DEF without the cells of spare cluster c15, at the east end of the centre band
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/1ghz/flow/results/asap7/dcu/spares/6_final.def
grep -v '^ *- spare_c15_' $def > $def.damaged
if cmp -s $def $def.damaged; then echo "cluster c15 was not found"; exit 1; fi
mv $def.damaged $def
