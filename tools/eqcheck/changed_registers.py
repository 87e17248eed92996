#!/usr/bin/env python3
"""Changed registers of a functional ECO, from eqcheck's report on the frozen and the patched netlists."""

import json
import re
import sys

report_path, exit_path = sys.argv[1:3]
status = int(open(exit_path).read().strip())
report = json.load(open(report_path))
if status != 2 or report.get("verdict") != "INCONCLUSIVE":
    sys.exit(f"eqcheck exit {status}, verdict {report.get('verdict')}: the netlists must differ, with a list of "
             "the points left")
reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
if len(reasons) != 1:
    sys.exit("eqcheck's report has no list of the points left")
reason = reasons[0]
match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
if not match:
    sys.exit(f"unread reason: {reason.get('detail')}")
differ, undecided = int(match.group(1)), int(match.group(2))
objects = reason.get("objects", [])
if undecided or len(objects) != differ or reason.get("objects_count") != differ:
    sys.exit(f"{differ} points differ, {undecided} undecided, {len(objects)} listed: the list is not whole")
registers = set()
for item in objects:
    kind, _, point = item.partition(" ")
    name, _, pin = point.rpartition(":")
    if kind != "differs" or pin != "data":
        sys.exit(f"point {item} is not a register's data input that differs")
    registers.add(name)
print("\n".join(sorted(registers)))
