#!/bin/bash
# deliberate test bug: an ECO whose patched sources equal the frozen ones, so that no register changes
set -euo pipefail

if [ -L build ]; then echo "build is a link: run this in a fault's own copy"; exit 1; fi

rm eco/rtl.patch
