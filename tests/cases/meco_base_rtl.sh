#!/bin/bash
# deliberate test bug: metal revision 0x01's copy of the sources with G3's RTL, which has no zero_done
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

rm meco/rtl.patch
make meco-source
! grep -q 'irq_zero_done' build/1ghz_meco/src/rtl/dcu_apb_regs.sv || { echo "the copy still holds the change"; exit 1; }
