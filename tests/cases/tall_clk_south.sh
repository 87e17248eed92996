#!/bin/bash
# deliberate test bug: the tall part's placed DEF with clk moved from the west edge to the south edge
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/tall/flow/dcu_placed.def
python3 tests/cases/tall_pin_side.py $def build/tall/fault_pin_side
mv build/tall/fault_pin_side/dcu_placed.def $def
