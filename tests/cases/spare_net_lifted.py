#!/usr/bin/env python3
# deliberate test bug: a copy of a routed DEF with one spare tie net lifted to M4, or one spare gate's pins
# covered by another net's M2 wiring

import os
import re
import sys

USAGE = """usage: spare_net_lifted.py KIND DEF FOLDER

  lifted   the longest M2 wire of net spare_c07_tielo moves to M4, with a VIA23 and a VIA34 at each end
  covered  every M2 track over spare_c13_nand2_1 gets a wire of the first routed net that has no spare
           pin, across the span of the gate's pins

FOLDER receives 6_final.def and expected.txt, whose lines are the patterns of the MISS lines that the check
of spare nets must give, and nothing else. FOLDER must not be the folder of the DEF.
"""

KINDS = ("lifted", "covered")
NET = "spare_c07_tielo"
CELL = "spare_c13_nand2_1"
# From the left edge of pin A to the right edge of pin Y, so that the wires' ends keep the spacing to the
# pins of the neighbouring cells
PIN_SPAN = (18, 306)
M2_TRACKS = (45, 81, 117, 153, 189, 225)


def fail(text):
    sys.exit(f"spare_net_lifted: {text}")


def section(lines, name):
    head = next((n for n, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    tail = next((n for n, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if head is None or tail is None:
        fail(f"no {name} section in the DEF")
    return head, tail


def net_span(lines, head, tail, name):
    start = next((n for n in range(head + 1, tail) if lines[n].startswith(f"    - {name} ")), None)
    if start is None:
        fail(f"no net {name}")
    end = next(n for n in range(start, tail) if lines[n].rstrip().endswith(";"))
    return start, end


# LIFTED
def lifted(lines):
    head, tail = section(lines, "NETS")
    start, end = net_span(lines, head, tail, NET)
    wire = re.compile(r"^(\s+)(?:NEW|\+ ROUTED) M2 \( (\d+) (\d+) \) \( (\d+) \* \)\s*$")
    longest = None
    for n in range(start, end):
        match = wire.match(lines[n])
        if match:
            x0, y, x1 = (int(match.group(k)) for k in (2, 3, 4))
            if longest is None or abs(x1 - x0) > longest[1]:
                longest = (n, abs(x1 - x0), match.group(1), x0, y, x1)
    if longest is None:
        fail(f"net {NET} has no M2 wire of one segment")
    n, length, indent, x0, y, x1 = longest
    first = "NEW" if lines[n].lstrip().startswith("NEW") else "+ ROUTED"
    replacement = [f"{indent}{first} M4 ( {x0} {y} ) ( {x1} * )"]
    for x in (x0, x1):
        replacement += [f"{indent}NEW M2 ( {x} {y} ) VIA23", f"{indent}NEW M3 ( {x} {y} ) VIA34"]
    lines[n:n + 1] = replacement
    print(f"lifted: net {NET}, M2 wire ( {x0} {y} ) to ( {x1} {y} ) of {length} units moved to M4")
    return [rf"^MISS  layers: net {NET} has shapes above M3 on .*M4 "]


# COVERED
def covered(lines):
    head, tail = section(lines, "COMPONENTS")
    found = [line for line in lines[head + 1:tail] if line.startswith(f"    - {CELL} ")]
    if len(found) != 1:
        fail(f"cell {CELL} found {len(found)} times")
    match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", found[0])
    if not match:
        fail(f"cell {CELL} is not placed")
    x, y = int(match.group(1)), int(match.group(2))

    head, tail = section(lines, "NETS")
    net = None
    for n in range(head + 1, tail):
        match = re.match(r"^    - (\S+) ", lines[n])
        if match and "spare_" not in lines[n] and not match.group(1).startswith("spare_"):
            start, end = net_span(lines, head, tail, match.group(1))
            if any("ROUTED" in lines[k] for k in range(start, end + 1)) and all("spare_" not in lines[k] for k in range(start, end + 1)):
                net = match.group(1)
                break
    if net is None:
        fail("no routed net without a spare pin")
    start, end = net_span(lines, head, tail, net)
    cover = [f"      NEW M2 ( {x + PIN_SPAN[0]} {y + track} ) ( {x + PIN_SPAN[1]} * )" for track in M2_TRACKS]
    lines[end] = lines[end].rstrip()
    if not lines[end].endswith(";"):
        fail(f"net {net} does not end on its last line")
    lines[end:end + 1] = [lines[end][:-1].rstrip()] + cover[:-1] + [cover[-1] + " ;"]
    print(f"covered: {len(cover)} M2 wires of net {net} over {CELL} at ( {x} {y} )")
    plain = re.escape(net.replace("\\", ""))
    return [rf"^MISS  access: pin {CELL}/{pin} \(.*\) has no free V1 access point of [0-9]+, blocked by .*net {plain}\b"
            for pin in ("A", "B", "Y")]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(USAGE)
    kind, def_path, folder = sys.argv[1:]
    if os.path.realpath(folder) == os.path.dirname(os.path.realpath(def_path)):
        fail("FOLDER is the folder of the DEF: the copy must go elsewhere")
    with open(def_path) as file:
        lines = file.read().split("\n")

    expected = lifted(lines) if kind == "lifted" else covered(lines)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "6_final.def"), "w") as file:
        file.write("\n".join(lines))
    with open(os.path.join(folder, "expected.txt"), "w") as file:
        file.write("\n".join(expected) + "\n")


main()
