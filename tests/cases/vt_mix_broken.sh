#!/bin/bash
# deliberate test bug: in the routed DEF, every RVT INVx1 and OA332x1 turned SLVT, one flop and one clock buffer RVT
set -euo pipefail

# The DEF is damaged in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/flow/results/asap7/dcu/base/6_final.def
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !flop && $3 == "SDFHx1_ASAP7_75t_L" { sub(/_ASAP7_75t_L /, "_ASAP7_75t_R "); flop = 1 }
  inside && !buffer && $2 ~ /^clkbuf_/ && $3 ~ /_ASAP7_75t_L$/ { sub(/_ASAP7_75t_L /, "_ASAP7_75t_R "); buffer = 1 }
  inside && ($3 == "INVx1_ASAP7_75t_R" || $3 == "OA332x1_ASAP7_75t_R") { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); slvt++ }
  { print }
  END { exit !(flop && buffer && slvt > 10000) }' $def > $def.damaged
mv $def.damaged $def
