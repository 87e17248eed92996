#!/bin/bash
# deliberate test bug: the placed DEF's die widened to 230 um
set -euo pipefail

# The DEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/flow/dcu_placed.def
sed 's/^DIEAREA ( 0 0 ) ( 227260 227260 ) ;$/DIEAREA ( 0 0 ) ( 230000 230000 ) ;/' $def > $def.damaged
if cmp -s $def $def.damaged; then echo "the frozen die was not found"; exit 1; fi
mv $def.damaged $def
