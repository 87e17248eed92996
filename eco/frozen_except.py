#!/usr/bin/env python3
"""Writes the ECO configuration's [frozen] except list from the ECO record: the removed cells, and the added
registers, which are new sinks of the clock tree."""

import re
import sys

record_path, config_path = sys.argv[1:3]
removed = []
section = ""
for line in open(record_path):
    match = re.match(r"^(\S.*?) \d+$", line.rstrip())
    if match:
        section = match.group(1)
    elif section in ("cells removed", "registers added") and line.startswith("  "):
        removed.append(line.split()[0])
text = open(config_path).read()
# Literal strings keep the backslashes of the layout's escaped brackets
names = ", ".join(f"'{name}'" for name in removed)
text, count = re.subn(r"^except = \[.*\]$", f"except = [{names}]", text, flags=re.M)
if count != 1:
    sys.exit(f"{config_path} has {count} except lines, not one")
open(config_path, "w").write(text)
print(f"except lists {len(removed)} removed cells and added registers")
