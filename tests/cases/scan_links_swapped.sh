#!/bin/bash
# deliberate test bug: the scan inputs of flop 1,000 of chain 0 and of chain 1 swapped in the routed netlist
set -euo pipefail

# The netlist is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

netlist=build/flow/results/asap7/dcu/base/6_final.v
FIRST='\g_map[7].map_bank.write_match$_DFF_P_' SECOND='\g_tag[6].tag_bank.g_entry[1].stored_word[15]$_DFF_P_' awk '
  function flop(line) {
    if (index(line, " " ENVIRON["FIRST"] " ")) return 1
    if (index(line, " " ENVIRON["SECOND"] " ")) return 2
    return 0
  }

  # first pass: the scan input net of each flop
  FNR == NR {
    if (flop($0)) inside = flop($0)
    if (inside && match($0, /\.SI\([^)]*\)/)) net[inside] = substr($0, RSTART + 4, RLENGTH - 5)
    if (inside && /;/) inside = 0
    next
  }

  # second pass: each takes the other one
  flop($0) { inside = flop($0) }
  inside && sub(/\.SI\([^)]*\)/, ".SI(" net[3 - inside] ")") { changed++ }
  inside && /;/ { inside = 0 }
  { print }
  END { exit !(changed == 2 && net[1] != "" && net[2] != "") }' $netlist $netlist > $netlist.damaged
mv $netlist.damaged $netlist
