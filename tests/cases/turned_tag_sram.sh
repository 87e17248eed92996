#!/bin/bash
# deliberate test bug: g_tag[0]'s SRAM turned from R180 to R0 in the placed DEF
set -euo pipefail

# The DEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/flow/dcu_placed.def
sed 's/^\(    - g_tag\\\[0\\\]\.tag_bank\.sram\.memory fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) S ;$/\1 N ;/' $def > $def.damaged
if cmp -s $def $def.damaged; then echo "g_tag[0]'s SRAM not found standing R180"; exit 1; fi
mv $def.damaged $def
