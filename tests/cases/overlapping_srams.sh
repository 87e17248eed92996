#!/bin/bash
# deliberate test bug: g_tag[1]'s SRAM moved onto g_tag[0]'s in the placed DEF
set -euo pipefail

# The DEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/flow/dcu_placed.def
sed 's/^\(    - g_tag\\\[1\\\]\.tag_bank\.sram\.memory fakeram_256x128 + FIXED\) ( [0-9]* \([0-9]*\) )/\1 ( 34516 \2 )/' $def > $def.damaged
if cmp -s $def $def.damaged; then echo "g_tag[1]'s SRAM was not found"; exit 1; fi
mv $def.damaged $def
