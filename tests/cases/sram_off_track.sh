#!/bin/bash
# deliberate test bug: g_map[1]'s SRAM moved up by half an M4 pitch in the placed DEF, off its pin tracks
set -euo pipefail

# The DEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/flow/dcu_placed.def
awk '
  $2 == "g_map\\[1\\].map_bank.sram.memory" && $5 == "FIXED" { sub(/\( [0-9]+ [0-9]+ \)/, "( " $7 " " $8 + 24 " )"); moved++ }
  { print }
  END { exit moved != 1 }' $def > $def.damaged
mv $def.damaged $def
