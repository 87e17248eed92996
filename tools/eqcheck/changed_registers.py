#!/usr/bin/env python3
"""Changed registers of a functional ECO, from eqcheck's report on the frozen and the patched netlists."""

import json
import sys

report_path, exit_path = sys.argv[1:3]
status = int(open(exit_path).read().strip())
report = json.load(open(report_path))
if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"eqcheck exit {status}, verdict {report.get('verdict')}: the netlists must differ, with an answer")
comparison = report["comparison"]
if comparison.get("differences_truncated") or report["diagnosis"].get("undecided"):
    sys.exit("eqcheck cut its list of differences short or left points undecided")
registers = set()
for point in comparison["differences"]:
    for side in ("golden", "candidate"):
        name, _, kind = point[side].rpartition(":")
        if kind != "data":
            sys.exit(f"difference at {point[side]} is not a register's data input")
        registers.add(name)
if len(registers) != comparison["differences_found"]:
    sys.exit(f"{comparison['differences_found']} differences found, {len(registers)} registers listed")
print("\n".join(sorted(registers)))
