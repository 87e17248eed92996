#!/bin/bash
# deliberate test bug: head0_req_valid's pin shape in the grade's abstract moved up one track
set -euo pipefail

# The LEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

lef=build/1ghz/handoff/dcu.lef
awk '
  /^ *PIN head0_req_valid$/ { inside = 1 }
  inside && /RECT/ && !done { $3 = sprintf("%.3f", $3 + 0.144); $5 = sprintf("%.3f", $5 + 0.144); done = 1; $0 = "        " $0 }
  /^ *END head0_req_valid$/ { inside = 0 }
  { print }
' $lef > $lef.damaged
if cmp -s $lef $lef.damaged; then echo "head0_req_valid's shape was not found"; exit 1; fi
mv $lef.damaged $lef
