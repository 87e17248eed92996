#!/bin/bash
# deliberate test bug: the slow model written from the layout after clock tree synthesis, with the routed parasitics where its nets match
set -euo pipefail

# The model goes to the folder given (default build/handoff), so a build folder that is a link is left alone
handoff=$(realpath -m "${1:-build/handoff}")
if [ $# = 0 ] && [ -L build ]; then echo "build is a link: run this in a fault's own copy, or name a folder"; exit 1; fi

results=build/flow/results/asap7/dcu/base
earlier=$handoff/earlier
mkdir -p "$earlier"
ln -sf "$(realpath $results/4_cts.odb)" "$earlier/6_final.odb"
ln -sf "$(realpath $results/6_final.spef)" "$earlier/6_final.spef"
rm -f "$handoff/dcu_SS.lib"
make "$handoff/dcu_SS.lib" FLOW_RESULTS="$earlier" HANDOFF="$handoff" CPUS="${CPUS:-8-11}" THREADS="${THREADS:-4}"
