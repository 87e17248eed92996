#!/bin/bash
# deliberate test bug: the tall part's copy of the sources with revision 0x01's RTL, which reads ID 0x0DC0_0101
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

rm tall/rtl.patch
make tall-source
grep -q "32'h0DC0_0101" build/tall/src/rtl/dcu_apb_regs.sv || { echo "the copy does not hold revision 0x01's ID"; exit 1; }
