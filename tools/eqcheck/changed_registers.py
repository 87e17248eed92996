#!/usr/bin/env python3
"""Changed points of a functional ECO, from eqcheck's report on the frozen and the patched netlists: the
registers whose data input differs, and the macro pins that differ."""

import json
import re
import sys

report_path, exit_path = sys.argv[1:3]
# For the proof of a patch the netlists may be equal
proof = sys.argv[3:] == ["--proof"]
status = int(open(exit_path).read().strip())
report = json.load(open(report_path))
if proof and status == 0 and report.get("verdict") == "EQUIVALENT":
    sys.exit(0)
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
points = set()
for item in objects:
    kind, _, point = item.partition(" ")
    if kind != "differs":
        sys.exit(f"point {item} is not a point that differs")
    if ":" in point:
        name, _, pin = point.rpartition(":")
        if pin != "data":
            sys.exit(f"point {item} is not a register's data input")
        points.add(f"register {name}")
    else:
        cell, _, pin = point.rpartition(".")
        if not cell or not re.fullmatch(r"\w+(\[\d+\])?", pin):
            sys.exit(f"point {item} is not a macro pin")
        points.add(f"pin {cell} {pin}")
if points:
    print("\n".join(sorted(points)))
