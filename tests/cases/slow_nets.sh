#!/bin/bash
# deliberate test bug: 5 kOhm and 0.1 pF at the load of map 3's SRAM clock net and of head2_req_valid in the SPEF
set -euo pipefail

# The SPEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

spef=build/flow/results/asap7/dcu/base/6_final.spef
awk '
  # first pass: the numbers of the two nets
  FNR == NR {
    if ($1 ~ /^\*[0-9]+$/ && ($2 == "sram_clock_g_map_3_map_bank_sram_memory" || $2 == "head2_req_valid")) target[$1] = 1
    if ($1 == "*D_NET") nextfile
    next
  }

  # second pass: the wire to the load pin gets the resistance, the pin the capacitance
  $1 == "*D_NET" { net = ($2 in target) ? $2 : ""; load = "" }
  $1 == "*END" { net = "" }
  net != "" && $1 == "*I" && $3 == "I" { load = $2 }
  net != "" && load != "" && NF == 3 && $2 == load { $3 = "0.1"; changed++ }
  net != "" && load != "" && NF == 4 && $3 == load { $4 = "5000"; changed++ }
  { print }
  END { exit changed != 4 }' $spef $spef > $spef.damaged
mv $spef.damaged $spef
