#!/usr/bin/env python3
"""Registers that the patched netlist adds, and a copy of the frozen netlist that holds them too.

eqcheck pairs registers by name and leaves every point that rests on an unpaired register undecided. In the
copy each new register stands unread, with its data input tied low, so the pairing is whole: a point of the
patched netlist that reads a new register then differs, unless it does not depend on it, and the new
registers' own data inputs differ, so that the ECO builds their cones.
"""

import re
import sys

REGISTER = re.compile(r"^\s*((?:DFF|SDF)\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def registers(text):
    found = {}
    for master, name, pins in REGISTER.findall(text):
        found[name.lstrip("\\")] = (master, pins)
    return found


frozen_path, patched_path, copy_path, list_path = sys.argv[1:5]
frozen_text = open(frozen_path).read()
frozen = registers(frozen_text)
patched = registers(open(patched_path).read())

removed = sorted(set(frozen) - set(patched))
if removed:
    sys.exit(f"the patched netlist lacks {len(removed)} registers of the frozen one, such as {removed[0]}; "
             "the ECO only adds registers")
added = sorted(set(patched) - set(frozen))

lines = []
for index, name in enumerate(added):
    master, pins = patched[name]
    clock = re.search(r"\.CLK\(\s*([^)]*?)\s*\)", pins)
    if not master.startswith("DFFHQN") or clock is None:
        sys.exit(f"new register {name} is a {master}; only plain flops with QN are added")
    lines.append(f"  wire new_register_unread_{index};")
    lines.append(f"  {master} \\{name}  (.QN(new_register_unread_{index}), .CLK({clock.group(1)}), .D(1'b0));")

end = frozen_text.rindex("endmodule")
with open(copy_path, "w") as channel:
    channel.write(frozen_text[:end] + "\n".join(lines) + "\n" + frozen_text[end:])
with open(list_path, "w") as channel:
    channel.write("".join(f"{name}\n" for name in added))
print(f"new registers {len(added)}")
