#!/bin/bash
# deliberate test bug: the tall part's final DEF with the longest M2 wire of spare cluster c07's tie net lifted to M4
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

def=build/tall/flow/results/asap7/dcu/base/6_final.def
python3 tests/cases/spare_net_lifted.py lifted $def build/tall/fault_lifted
mv build/tall/fault_lifted/6_final.def $def
