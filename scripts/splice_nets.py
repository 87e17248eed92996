"""Put the wiring of routed nets into a DEF: each listed net's entry in the NETS section of the base DEF is
replaced by its entry from the routed DEF, and every other line stays as it is."""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SEGMENT = re.compile(r"^NEW (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")


def nets_section(lines, path):
    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [i for i, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"{path}: no single NETS section")
    return starts[0], ends[0]


def net_entries(lines, first, last, path):
    """Name to (first line, line after the last) of each entry between the section's header and END."""
    entries = {}
    i = first + 1
    while i < last:
        match = ENTRY_START.match(lines[i])
        if not match:
            sys.exit(f"{path}:{i + 1}: expected a net entry, read: {lines[i].rstrip()}")
        start = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= last:
                sys.exit(f"{path}:{start + 1}: net {match.group(1)} has no end")
        i += 1
        if match.group(1) in entries:
            sys.exit(f"{path}:{start + 1}: net {match.group(1)} stands twice")
        entries[match.group(1)] = (start, i)
    return entries


def pins(entry_lines):
    head = "".join(entry_lines).split("+")[0]
    return sorted(CONNECTION.findall(head))


def straight(statement):
    """Layer, axis, fixed coordinate and span of a two-point wire without end extensions, or None."""
    match = SEGMENT.match(statement)
    if not match:
        return None
    layer, x0, y0, x1, y1 = match.groups()
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
    if y0 == y1:
        return layer, "x", y0, min(x0, x1), max(x0, x1)
    if x0 == x1:
        return layer, "y", x0, min(y0, y1), max(y0, y1)
    return None


def outside(span, covers):
    """Parts of a span that none of the covering spans holds."""
    parts = [span]
    for low, high in covers:
        parts = [piece for start, end in parts
                 for piece in ((start, min(end, low)), (max(start, high), end)) if piece[1] > piece[0]]
    return parts


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="DEF whose nets keep their wiring, except the listed ones")
parser.add_argument("routed", help="DEF that holds the listed nets routed")
parser.add_argument("nets", help="file with one net name a line, as the DEF writes it")
parser.add_argument("output", help="DEF written")
parser.add_argument("--taps", help="file of tapped nets' new pins, one 'net instance pin' a line; such a net keeps "
                    "its wiring in the base DEF and gains the routed one")
args = parser.parse_args()

taps = {}
if args.taps:
    for line in open(args.taps):
        if line.strip():
            net, instance, pin = line.split()
            taps.setdefault(net, []).append((instance, pin))

names = [line.strip() for line in open(args.nets) if line.strip()] + sorted(taps)
if not names:
    sys.exit(f"{args.nets} lists no net")
if len(set(names)) != len(names):
    sys.exit(f"{args.nets} lists a net twice")

base = open(args.base).readlines()
routed = open(args.routed).readlines()
base_first, base_last = nets_section(base, args.base)
routed_first, routed_last = nets_section(routed, args.routed)
base_entries = net_entries(base, base_first, base_last, args.base)
routed_entries = net_entries(routed, routed_first, routed_last, args.routed)

replacements = {}
overlaps = 0
for name in names:
    if name not in base_entries:
        sys.exit(f"net {name} is not in the NETS section of {args.base}")
    if name not in routed_entries:
        sys.exit(f"net {name} is not in the NETS section of {args.routed}")
    old_start, old_end = base_entries[name]
    new_start, new_end = routed_entries[name]
    old, new = base[old_start:old_end], routed[new_start:new_end]
    if not any("+ ROUTED" in line for line in new):
        sys.exit(f"net {name} has no wiring in {args.routed}")
    if name not in taps:
        if pins(old) != pins(new):
            sys.exit(f"net {name} connects other pins in {args.routed} than in {args.base}")
        replacements[old_start] = (old_end, new)
        continue

    # A tap's routed pins are its new pins and the tap, and its new wiring follows the old
    new_pins = sorted(pin for pin in pins(new) if pin[0] != "PIN")
    if new_pins != sorted(taps[name]) or not set(new_pins) <= set(pins(old)):
        sys.exit(f"tapped net {name} has other new pins in {args.routed} than the taps list")
    if not any("+ ROUTED" in line for line in old):
        sys.exit(f"tapped net {name} has no wiring in {args.base}")
    statements = []
    for line in "".join(new).split("+ ROUTED", 1)[1].split("\n"):
        line = line.strip().rstrip(";").strip()
        if line.startswith("+"):
            break
        if line:
            statements.append(line if line.startswith("NEW ") else "NEW " + line)

    # The router may lay new wire along the kept wiring that it starts from. Extraction then finds a loop
    # and leaves the two parts apart, so the new wire keeps only what the kept wiring does not already hold.
    kept = {}
    for line in "".join(old).split("+ ROUTED", 1)[1].split("\n"):
        line = line.strip().rstrip(";").strip()
        if line.startswith("+"):
            break
        segment = straight("NEW " + line.removeprefix("NEW "))
        if segment:
            layer, axis, fixed, low, high = segment
            kept.setdefault((layer, axis, fixed), []).append((low, high))
    trimmed = []
    for statement in statements:
        segment = straight(statement)
        if not segment or (segment[:3] not in kept):
            trimmed.append(statement)
            continue
        layer, axis, fixed, low, high = segment
        parts = outside((low, high), kept[(layer, axis, fixed)])
        overlaps += parts != [(low, high)]
        for start, end in parts:
            if axis == "x":
                trimmed.append(f"NEW {layer} ( {start} {fixed} ) ( {end} * )")
            else:
                trimmed.append(f"NEW {layer} ( {fixed} {start} ) ( * {end} )")
    statements = trimmed
    merged = "".join(old).rstrip().rstrip(";").rstrip()
    merged += "".join(f"\n      {statement}" for statement in statements) + " ;\n"
    replacements[old_start] = (old_end, [merged])

output = []
i = 0
while i < len(base):
    if i in replacements:
        end, new = replacements[i]
        output.extend(new)
        i = end
    else:
        output.append(base[i])
        i += 1

with open(args.output, "w") as handle:
    handle.writelines(output)

wiring = sum(1 for name in names for line in routed[slice(*routed_entries[name])] if line.lstrip().startswith(("+ ROUTED", "NEW")))
print(f"{len(names)} nets spliced with {wiring} wiring statements, {overlaps} new wires trimmed to the kept wiring, "
      f"{len(base_entries)} nets in {args.output}")
