#!/bin/bash
# deliberate test bug: the hold arc of head0_req_valid taken out of the slow model
set -euo pipefail

# Without an argument the built model is damaged in place, so a build folder that is a link (the working tree's)
# is left alone
model=${1:-build/handoff/dcu_SS.lib}
if [ $# = 0 ] && [ -L build ]; then echo "build is a link: run this in a fault's own copy, or name a copy of the model"; exit 1; fi

awk '
  /^ *pin\("/ { pin = $0 ~ /pin\("head0_req_valid"\)/ }
  pin && depth == 0 && /^ *timing\(\) \{/ { group = ""; depth = 0 }
  pin && (depth > 0 || /^ *timing\(\) \{/) {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      if (group ~ /timing_type : hold_rising;/) dropped++
      else printf "%s", group
    }
    next
  }
  { print }
  END { exit dropped != 1 }' "$model" > "$model.damaged"
mv "$model.damaged" "$model"
