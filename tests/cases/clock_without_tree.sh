#!/bin/bash
# deliberate test bug: the clock tree database replaced by the placed one, which has no tree
set -euo pipefail

# The database is replaced in place, so it leaves alone a build folder that is a link, as in a working tree
if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

results=build/flow/results/asap7/dcu/base
cp $results/3_place.odb $results/4_cts.odb.damaged
mv $results/4_cts.odb.damaged $results/4_cts.odb
