#!/bin/bash
# deliberate test bug: the bench's timed CMD writes led by 30 clk cycles at every period, too short at 1000 ps
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

sed -i 's/^+  localparam real CMD_LEAD_MARGIN_NS = 3.0;$/+  localparam real CMD_LEAD_MARGIN_NS = 0.0;/' eco/tb.patch
grep -q '^+  localparam real CMD_LEAD_MARGIN_NS = 0.0;$' eco/tb.patch || { echo "the lead's margin was not found"; exit 1; }
make grade-source
grep -q 'CMD_LEAD_MARGIN_NS = 0.0;' build/1ghz/src/tb/dcu_tb.sv || { echo "the grade's copy keeps the margin"; exit 1; }
