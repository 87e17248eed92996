#!/bin/bash
# deliberate test bug: one chain-5 flop's scan enable tied low in the routed netlist
set -euo pipefail

# The netlist is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

netlist=build/flow/results/asap7/dcu/base/6_final.v
low=$(sed -n 's/^ TIELOx1_ASAP7_75t_[LR]* .*(\.L(\([^)]*\)));$/\1/p' $netlist | head -1)
FLOP='\g_map[0].map_bank.write_word[47]$_DFF_P_' PIN=SE NET=$low awk '
  index($0, " " ENVIRON["FLOP"] " ") { inside = 1 }
  inside && sub("\\." ENVIRON["PIN"] "\\([^)]*\\)", "." ENVIRON["PIN"] "(" ENVIRON["NET"] ")") { changed++ }
  inside && /;/ { inside = 0 }
  { print }
  END { exit changed != 1 }' $netlist > $netlist.damaged
mv $netlist.damaged $netlist
