#!/bin/bash
# deliberate test bug: one flop's VDD pin joined to VSS in the placed DEF
set -euo pipefail

# The DEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/flow/dcu_placed.def
sed 's/^    - VSS ( PIN VSS ) ( \* VSS ) + USE GROUND$/    - VSS ( PIN VSS ) ( * VSS ) ( apb_regs.ack$_DFFE_PP_ VDD ) + USE GROUND/' $def > $def.damaged
if cmp -s $def $def.damaged; then echo "the VSS net was not found"; exit 1; fi
mv $def.damaged $def
