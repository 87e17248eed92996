#!/bin/bash
# deliberate test bug: 20 ps more in every entry of head0_req_valid's setup table (data rising) of the slow model
set -euo pipefail

# Without an argument the built model is damaged in place, so a build folder that is a link (the working tree's)
# is left alone
model=${1:-build/handoff/dcu_SS.lib}
if [ $# = 0 ] && [ -L build ]; then echo "build is a link: run this in a fault's own copy, or name a copy of the model"; exit 1; fi

awk '
  /^ *pin\("/ { pin = $0 ~ /pin\("head0_req_valid"\)/ }
  pin && /timing_type : setup_rising;/ { setup = 1 }
  pin && setup && /rise_constraint\(/ { table = 1 }
  table && /values\(|^ *"/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20)
      line = substr(line, RSTART + RLENGTH)
      changed++
    }
    $0 = out line
  }
  table && /\);/ { table = 0; setup = 0 }
  { print }
  END { exit changed == 0 }' "$model" > "$model.damaged"
mv "$model.damaged" "$model"
