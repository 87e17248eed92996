"""Spare and revision nets of a routed layout, held to M1 to M3 with every spare pin reachable on V1.

Reads the DEF and LEF as text, since a change's fault copy is a DEF and the check needs no database.

A spare cell is one whose name starts with the prefix, and a revision cell one whose name matches the
revision pattern (a glob on the unescaped name). Every signal pin of these cells is checked, connected or
open, and every net on such a pin is held to the layers from the first routing layer to the top layer.

A pin is reachable when one of its access points is free. An access point is a crossing of an M2 track
with one of the pin's M1 rectangles, at the rectangle's centre line or an M1 track, where the default
M1-M2 via's M1 enclosure fits inside that rectangle. It is free when the via's M1 and M2 enclosures and its
cut, each grown by that layer's minimum spacing, overlap no shape of another net: wiring, vias and patches
of every other net, supply rails, port shapes, and the pins and obstructions of every cell but the pin
itself. The pin's own net does not count, because a metal change routes that net again.
"""

import argparse
import bisect
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
parser.add_argument("--revision", default="", help="name pattern of the revision cells, none when empty")
parser.add_argument("--top-layer", default="M3", help="highest layer that these nets may use")
args = parser.parse_args()

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SUPPLY = ("POWER", "GROUND")
BUCKET = 1000
MARGIN = 200


def fail(text):
    print(f"ERROR check_spare_nets: {text}")
    sys.exit(2)


def tokens_of(text):
    return re.findall(r'"[^"]*"|[^\s"]+', text)


def unescape(name):
    return name.replace("\\", "")


# Rectangle under a placement, for a cell of the given width and height
def place(rect, x, y, orient, width, height):
    x0, y0, x1, y1 = rect
    points = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            points.append((x + px, y + py))
        elif orient == "S":
            points.append((x + width - px, y + height - py))
        elif orient == "FN":
            points.append((x + width - px, y + py))
        elif orient == "FS":
            points.append((x + px, y + height - py))
        elif orient == "E":
            points.append((x + py, y + width - px))
        elif orient == "W":
            points.append((x + height - py, y + px))
        elif orient == "FE":
            points.append((x + height - py, y + width - px))
        elif orient == "FW":
            points.append((x + py, y + px))
        else:
            fail(f"orientation {orient}")
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


# LEF
# Layers in order with their type, width and spacing, the fixed vias, and the macros with their pins and
# obstructions, all in microns until the DEF gives its units
layer_order = []
layer_type = {}
layer_width = {}
layer_spacing = {}
layer_direction = {}
lef_vias = {}
default_vias = []
macros = {}


def skip_statement(words, index):
    while index < len(words) and words[index] != ";":
        index += 1
    return index + 1


def block_end(words, index, name):
    while index < len(words) - 1 and not (words[index] == "END" and words[index + 1] == name):
        index += 1
    if index >= len(words) - 1:
        fail(f"LEF block {name} has no END")
    return index + 2


def read_shapes(words, index, stop):
    shapes = []
    layer = None
    while index < stop and words[index] != "END":
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index = skip_statement(words, index)
        elif word == "RECT":
            values = words[index + 1:index + 7]
            if values[0] == "MASK":
                values = values[2:]
            shapes.append((layer, tuple(float(value) for value in values[:4])))
            index = skip_statement(words, index)
        elif word == "POLYGON":
            end = words.index(";", index)
            values = [float(value) for value in words[index + 1:end] if value != "MASK"]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end + 1
        else:
            index = skip_statement(words, index)
    return shapes, index


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    words = tokens_of(re.sub(r"#[^\n]*", "", text))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            body = words[index + 2:end - 2]
            layer_order.append(name)
            for n, value in enumerate(body):
                if value == "TYPE":
                    layer_type[name] = body[n + 1]
                elif value == "WIDTH" and name not in layer_width and body[n + 2] == ";":
                    layer_width[name] = float(body[n + 1])
                elif value == "SPACING" and name not in layer_spacing and body[n + 2] == ";":
                    layer_spacing[name] = float(body[n + 1])
                elif value == "DIRECTION":
                    layer_direction[name] = body[n + 1]
            index = end
        elif word == "VIA":
            name = words[index + 1]
            if words[index + 2].upper() == "DEFAULT":
                default_vias.append(name)
            end = block_end(words, index + 2, name)
            shapes, _ = read_shapes(words, index + 3, end - 2)
            lef_vias[name] = shapes
            index = end
        elif word == "MACRO":
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": [], "class": ""}
            position = index + 2
            while position < end - 2:
                key = words[position]
                if key == "SIZE":
                    macro["size"] = (float(words[position + 1]), float(words[position + 3]))
                    position = skip_statement(words, position)
                elif key == "ORIGIN":
                    macro["origin"] = (float(words[position + 1]), float(words[position + 2]))
                    position = skip_statement(words, position)
                elif key == "CLASS":
                    macro["class"] = words[position + 1]
                    position = skip_statement(words, position)
                elif key == "PIN":
                    pin = words[position + 1]
                    pin_end = block_end(words, position + 2, pin)
                    use = "SIGNAL"
                    shapes = []
                    cursor = position + 2
                    while cursor < pin_end - 2:
                        if words[cursor] == "USE":
                            use = words[cursor + 1]
                            cursor = skip_statement(words, cursor)
                        elif words[cursor] == "PORT":
                            port_shapes, cursor = read_shapes(words, cursor + 1, pin_end)
                            shapes.extend(port_shapes)
                            cursor += 1
                        else:
                            cursor = skip_statement(words, cursor)
                    macro["pins"][pin] = (use, shapes)
                    position = pin_end
                elif key == "OBS":
                    shapes, position = read_shapes(words, position + 1, end)
                    macro["obstructions"].extend(shapes)
                    position += 1
                elif key in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                    position = skip_statement(words, position)
                else:
                    fail(f"{path}: macro {name}: statement {key} not read")
            if macro["size"] is None:
                fail(f"{path}: macro {name} has no SIZE")
            macros[name] = macro
            index = end
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            index = block_end(words, index + 2, words[index + 1])
        elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            index = block_end(words, index + 1, word)
        elif word == "END" and words[index + 1] == "LIBRARY":
            break
        else:
            index = skip_statement(words, index)


for path in args.lef:
    read_lef(path)

routing_layers = [layer for layer in layer_order if layer_type.get(layer) == "ROUTING"]
if len(routing_layers) < 2:
    fail("no routing layers in the LEF files")
if args.top_layer not in routing_layers:
    fail(f"top layer {args.top_layer} is not a routing layer")
first_metal, second_metal = routing_layers[0], routing_layers[1]
allowed_layers = set(layer_order[layer_order.index(first_metal):layer_order.index(args.top_layer) + 1])
between = layer_order[layer_order.index(first_metal) + 1:layer_order.index(second_metal)]
access_cut = next((layer for layer in between if layer_type.get(layer) == "CUT"), None)
if access_cut is None:
    fail(f"no cut layer between {first_metal} and {second_metal}")
access_via = next((name for name in default_vias
                   if {layer for layer, _ in lef_vias[name]} == {first_metal, access_cut, second_metal}
                   and sum(1 for layer, _ in lef_vias[name] if layer == access_cut) == 1), None)
if access_via is None:
    fail(f"no default single-cut via on {access_cut}")
if layer_direction.get(second_metal) not in ("HORIZONTAL", "VERTICAL"):
    fail(f"no direction for {second_metal}")
blocking_layers = (first_metal, access_cut, second_metal)
for layer in blocking_layers:
    if layer not in layer_spacing:
        fail(f"no minimum spacing for {layer}")

# DEF
try:
    def_lines = open(args.def_file).read().split("\n")
except OSError as error:
    fail(f"{args.def_file}: {error.strerror}")

units = None
tracks = collections.defaultdict(list)
sections = {}
line_number = 0
while line_number < len(def_lines):
    line = def_lines[line_number]
    words = line.split()
    if not words or words[0].startswith("#"):
        line_number += 1
        continue
    key = words[0]
    if key == "UNITS":
        units = int(words[3])
    elif key == "TRACKS":
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);", line.strip())
        if not match:
            fail(f"line {line_number + 1} not read: {line}")
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start), int(count), int(step)))
    elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "GCELLGRID", "TECHNOLOGY"):
        pass
    elif key == "END" and words[1:] == ["DESIGN"]:
        break
    elif re.match(r"^[A-Z]+$", key) and len(words) >= 2:
        end = line_number + 1
        while end < len(def_lines) and def_lines[end].strip() != f"END {key}":
            end += 1
        if end == len(def_lines):
            fail(f"section {key} has no END")
        sections[key] = (line_number + 1, end)
        line_number = end
    else:
        fail(f"line {line_number + 1} not read: {line}")
    line_number += 1
if units is None:
    fail(f"{args.def_file}: no UNITS")
for name in ("COMPONENTS", "NETS"):
    if name not in sections:
        fail(f"{args.def_file}: no {name} section")
unknown = set(sections) - {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS",
                           "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "SLOTS"}
if unknown:
    fail(f"sections not read: {', '.join(sorted(unknown))}")


def to_units(rect):
    return tuple(round(value * units) for value in rect)


def statements(name):
    if name not in sections:
        return
    start, end = sections[name]
    statement = []
    first = None
    for number in range(start, end):
        words = tokens_of(def_lines[number])
        if not words:
            continue
        if not statement:
            if words[0] != "-":
                fail(f"{name} line {number + 1} not read: {def_lines[number]}")
            first = number + 1
        statement.extend(words)
        if statement[-1] == ";":
            yield first, statement
            statement = []
    if statement:
        fail(f"{name} ends inside a statement")


# VIAS
# Each via is a list of (layer, rectangle) about its origin.
vias = {name: [(layer, to_units(rect)) for layer, rect in shapes] for name, shapes in lef_vias.items()}
for number, words in statements("VIAS"):
    name = words[1]
    index = 2
    shapes = []
    rule = {}
    while words[index] != ";":
        if words[index] != "+":
            fail(f"VIAS line {number} not read at {words[index]}")
        key = words[index + 1]
        if key == "RECT":
            shapes.append((words[index + 2], tuple(int(words[index + n]) for n in (4, 5, 8, 9))))
            index += 11
        elif key == "POLYGON":
            end = index + 3
            values = []
            while end < len(words) and words[end] not in ("+", ";"):
                if words[end] not in ("(", ")"):
                    values.append(int(words[end]))
                end += 1
            xs, ys = values[0::2], values[1::2]
            shapes.append((words[index + 2], (min(xs), min(ys), max(xs), max(ys))))
            index = end
        elif key == "VIARULE":
            rule["name"] = words[index + 2]
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = tuple(int(words[index + n]) for n in range(2, 6))
            index += 6
        elif key == "LAYERS":
            rule[key] = tuple(words[index + 2:index + 5])
            index += 5
        else:
            fail(f"VIAS line {number}: {key} not read")
    if rule:
        for needed in ("CUTSIZE", "LAYERS", "ENCLOSURE"):
            if needed not in rule:
                fail(f"VIAS line {number}: via {name} has no {needed}")
        rows, columns = rule.get("ROWCOL", (1, 1))
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule.get("CUTSPACING", (0, 0))
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        bottom_dx, bottom_dy, top_dx, top_dy = rule.get("OFFSET", (0, 0, 0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = rule["LAYERS"]
        bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
        x0, y0 = origin_x - width // 2, origin_y - height // 2
        for row in range(rows):
            for column in range(columns):
                cx = x0 + column * (cut_x + space_x)
                cy = y0 + row * (cut_y + space_y)
                shapes.append((cut, (cx, cy, cx + cut_x, cy + cut_y)))
        shapes.append((bottom, (x0 - bottom_x + bottom_dx, y0 - bottom_y + bottom_dy,
                                x0 + width + bottom_x + bottom_dx, y0 + height + bottom_y + bottom_dy)))
        shapes.append((top, (x0 - top_x + top_dx, y0 - top_y + top_dy, x0 + width + top_x + top_dx, y0 + height + top_y + top_dy)))
    if not shapes:
        fail(f"VIAS line {number}: via {name} has no shapes")
    vias[name] = shapes
via_layers = {name: {layer for layer, _ in shapes} for name, shapes in vias.items()}
via_metals = {name: [layer for layer in layer_order if layer in layers and layer_type.get(layer) == "ROUTING"]
              for name, layers in via_layers.items()}

# NONDEFAULT RULES
rule_widths = {}
for number, words in statements("NONDEFAULTRULES"):
    widths = {}
    index = 2
    while words[index] != ";":
        if words[index] == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] not in ("+", ";"):
                if words[index] == "WIDTH":
                    widths[layer] = int(words[index + 1])
                index += 2
        elif words[index] == "+":
            index += 1
            while words[index] not in ("+", ";"):
                index += 1
        else:
            fail(f"NONDEFAULTRULES line {number} not read at {words[index]}")
    rule_widths[words[1]] = widths

# COMPONENTS
# Checked cells are the spares and the revision cells, and the windows are their boxes with a margin.
components = {}
checked = {}
for number, words in statements("COMPONENTS"):
    text = " ".join(words)
    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        if re.match(r"- \S+ \S+ .*\+ UNPLACED", text) or re.match(r"- \S+ \S+ ;$", text):
            name = words[1]
            if unescape(name).startswith(args.prefix) or (args.revision and fnmatch.fnmatchcase(unescape(name), args.revision)):
                fail(f"checked cell {name} is not placed")
            continue
        fail(f"COMPONENTS line {number} not read: {text[:120]}")
    name, master, x, y, orient = match.groups()
    if master not in macros:
        fail(f"no LEF macro {master} for {name}")
    components[name] = (master, int(x), int(y), orient)
    plain = unescape(name)
    if plain.startswith(args.prefix):
        checked[name] = "spare"
    elif args.revision and fnmatch.fnmatchcase(plain, args.revision):
        checked[name] = "revision"

spare_count = sum(1 for kind in checked.values() if kind == "spare")
revision_count = sum(1 for kind in checked.values() if kind == "revision")
if not spare_count:
    fail(f"no cell named {args.prefix}* in {args.def_file}")
if args.revision and not revision_count:
    fail(f"no cell matches the revision pattern {args.revision}")


def cell_box(name):
    master, x, y, orient = components[name]
    width, height = (round(value * units) for value in macros[master]["size"])
    return place((0, 0, width, height), x, y, orient, width, height)


def cell_shapes(name):
    master, x, y, orient = components[name]
    macro = macros[master]
    width, height = (round(value * units) for value in macro["size"])
    origin_x, origin_y = (round(value * units) for value in macro["origin"])
    shifted = lambda rect: (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y)
    pins = {}
    for pin, (use, shapes) in macro["pins"].items():
        pins[pin] = (use, [(layer, place(shifted(to_units(rect)), x, y, orient, width, height)) for layer, rect in shapes])
    obstructions = [(layer, place(shifted(to_units(rect)), x, y, orient, width, height)) for layer, rect in macro["obstructions"]]
    return pins, obstructions


window_rows = collections.defaultdict(set)
for name in checked:
    x0, y0, x1, y1 = grow(cell_box(name), MARGIN)
    for by in range(y0 // BUCKET, y1 // BUCKET + 1):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            window_rows[by].add(bx)
window_rows = {by: sorted(columns) for by, columns in window_rows.items()}

# BLOCKING SHAPES
# Shapes on M1, V1 and M2 within the windows, by bucket, each with its owner: a net name, a cell's pin or
# obstructions, or a fixed shape.
blockers = collections.defaultdict(list)


def add_blocker(layer, rect, owner):
    if layer not in blocking_layers:
        return
    x0, y0, x1, y1 = rect
    for by in range(y0 // BUCKET, y1 // BUCKET + 1):
        columns = window_rows.get(by)
        if not columns:
            continue
        first = bisect.bisect_left(columns, x0 // BUCKET)
        last = bisect.bisect_right(columns, x1 // BUCKET)
        for bx in columns[first:last]:
            blockers[(bx, by)].append((layer, rect, owner))


def in_window(rect):
    x0, y0, x1, y1 = rect
    for by in range(y0 // BUCKET, y1 // BUCKET + 1):
        columns = window_rows.get(by)
        if columns and bisect.bisect_left(columns, x0 // BUCKET) < bisect.bisect_right(columns, x1 // BUCKET):
            return True
    return False


checked_pins = {}
for name, (master, x, y, orient) in components.items():
    if name not in checked and not in_window(grow(cell_box(name), 0)):
        continue
    pins, obstructions = cell_shapes(name)
    for pin, (use, shapes) in pins.items():
        for layer, rect in shapes:
            add_blocker(layer, rect, ("pin", name, pin))
        if name in checked and use not in SUPPLY:
            checked_pins[(name, pin)] = shapes
    for layer, rect in obstructions:
        add_blocker(layer, rect, ("cell", name))

# PORTS
for number, words in statements("PINS"):
    net = words[words.index("NET") + 1] if "NET" in words else words[1]
    ports = []
    shapes = []
    index = 2
    while words[index] != ";":
        if words[index] == "+" and words[index + 1] == "PORT":
            if shapes:
                fail(f"PINS line {number}: port without placement")
            index += 2
        elif words[index] == "+" and words[index + 1] in ("LAYER", "POLYGON"):
            layer = words[index + 2]
            index += 3
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = []
            while words[index] not in ("+", ";"):
                if words[index] not in ("(", ")"):
                    values.append(int(words[index]))
                index += 1
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            for layer, (x0, y0, x1, y1) in shapes:
                ports.append((layer, place((x0, y0, x1, y1), x, y, orient, 0, 0)))
            shapes = []
            index += 7
        elif words[index] == "+" and words[index + 1] in ("NET", "DIRECTION", "USE", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY",
                                                          "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA",
                                                          "ANTENNAPINGATEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAMODEL"):
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        else:
            fail(f"PINS line {number} not read at {words[index]}")
    if shapes:
        fail(f"PINS line {number}: port without placement")
    for layer, rect in ports:
        add_blocker(layer, rect, net)

# ROUTING BLOCKAGES AND METAL FILL
for kind, owner in (("BLOCKAGES", ("fixed", "routing blockage")), ("FILLS", ("fixed", "metal fill"))):
    for number, words in statements(kind):
        if words[1] == "PLACEMENT":
            continue
        if words[1] not in ("LAYER", "VIA"):
            fail(f"{kind} line {number} not read at {words[1]}")
        index = 3
        points = []
        while words[index] != ";":
            if words[index] == "+":
                index += 2 if words[index + 1] in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "OPC") else 3
            elif words[index] in ("RECT", "POLYGON"):
                shape = words[index]
                index += 1
                values = []
                while words[index] not in ("RECT", "POLYGON", "+", ";"):
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                if shape == "RECT" and len(values) != 4 or len(values) % 2:
                    fail(f"{kind} line {number}: {shape} not read")
                add_blocker(words[2], (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])), owner)
            elif words[index] == "(" and words[1] == "VIA":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            else:
                fail(f"{kind} line {number} not read at {words[index]}")
        if words[1] == "VIA":
            if words[2] not in vias:
                fail(f"{kind} line {number}: no via {words[2]}")
            for x, y in points:
                for layer, (x0, y0, x1, y1) in vias[words[2]]:
                    add_blocker(layer, (x + x0, y + y0, x + x1, y + y1), owner)

# WIRING
# A path is read point by point. A wire between two points takes the layer's width and, unless the point
# gives its own, an extension of half the width at each end.
ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
              "XTALK", "VOLTAGE", "SHIELDNET", "SYNTHESIZED", "COMMONSCANPINS")


def default_width(layer):
    if layer not in layer_width:
        fail(f"no width for layer {layer}")
    return round(layer_width[layer] * units)


oriented_vias = {}


def via_at(name, orient):
    if (name, orient) not in oriented_vias:
        oriented_vias[(name, orient)] = [(layer, place(rect, 0, 0, orient, 0, 0)) for layer, rect in vias[name]]
    return oriented_vias[(name, orient)]


# Reads one ROUTED, FIXED, COVER or NOSHIELD path set from words[index] and returns the index after it. Each
# shape goes to the blockers, and to kept unless that is None.
def read_wiring(kind, number, words, index, owner, kept, rule):
    def on_shape(layer, rect, what):
        add_blocker(layer, rect, owner)
        if kept is not None:
            kept.append((layer, rect, what))

    special = kind == "SPECIALNETS"
    while True:
        layer = words[index]
        index += 1
        width = None
        path_rule = rule
        if special:
            width = int(words[index])
            index += 1
        while True:
            if words[index] == "TAPER":
                path_rule = None
                index += 1
            elif words[index] == "TAPERRULE":
                path_rule = words[index + 1]
                index += 2
            elif words[index] == "STYLE":
                index += 2
            elif words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                break
        previous = None
        while True:
            word = words[index]
            if word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                if len(values) not in (2, 3):
                    fail(f"{kind} line {number}: point ( {' '.join(values)} ) not read")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if previous is not None:
                    wire_width = width if special else rule_widths.get(path_rule, {}).get(layer, default_width(layer))
                    half = wire_width // 2
                    start_extension = half if previous[2] is None else previous[2]
                    end_extension = half if extension is None else extension
                    (ax, ay), (bx, by) = previous[:2], (x, y)
                    if ay == by:
                        if ax > bx:
                            (ax, start_extension), (bx, end_extension) = (bx, end_extension), (ax, start_extension)
                        on_shape(layer, (ax - start_extension, ay - half, bx + end_extension, ay + half), "wire")
                    elif ax == bx:
                        if ay > by:
                            (ay, start_extension), (by, end_extension) = (by, end_extension), (ay, start_extension)
                        on_shape(layer, (ax - half, ay - start_extension, ax + half, by + end_extension), "wire")
                    else:
                        fail(f"{kind} line {number}: diagonal wire")
                previous = (x, y, extension)
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if previous is None:
                    fail(f"{kind} line {number}: RECT without a point")
                x0, y0, x1, y1 = (int(words[index + n]) for n in (2, 3, 4, 5))
                on_shape(layer, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1), "patch")
                index += 7
            elif word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
            elif word in ("NEW", "+", ";"):
                break
            elif word in vias:
                if previous is None:
                    fail(f"{kind} line {number}: via {word} without a point")
                orient = "N"
                index += 1
                if words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                steps = [(0, 0)]
                if words[index] == "DO":
                    count_x, count_y, step_x, step_y = (int(words[index + n]) for n in (1, 3, 5, 6))
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for dx, dy in steps:
                    for via_layer, (x0, y0, x1, y1) in via_at(word, orient):
                        on_shape(via_layer, (previous[0] + dx + x0, previous[1] + dy + y0,
                                             previous[0] + dx + x1, previous[1] + dy + y1), "via")
                metals = via_metals[word]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                previous = (previous[0], previous[1], None)
            else:
                fail(f"{kind} line {number}: {word} not read in a path")
        if words[index] != "NEW":
            return index
        index += 1


nets_checked = {}
pin_net = {}


def read_nets(kind):
    for number, words in statements(kind):
        name = words[1]
        pins = []
        use = "SIGNAL"
        rule = None
        index = 2
        while words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4 if words[index + 3] == ")" else 5
            if words[index - 1] != ")":
                fail(f"{kind} line {number}: pin not read")
        for instance, pin in pins:
            if (instance, pin) in checked_pins:
                pin_net[(instance, pin)] = name
        kept = [] if kind == "NETS" and any(instance in checked for instance, _ in pins) else None
        while words[index] != ";":
            if words[index] != "+":
                fail(f"{kind} line {number} not read at {words[index]}")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_wiring(kind, number, words, index + 2, name, kept, rule)
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
                if rule not in rule_widths:
                    fail(f"{kind} line {number}: no rule {rule}")
                index += 3
            elif kind == "SPECIALNETS" and key in ("RECT", "POLYGON"):
                layer = words[index + 2]
                index += 3
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                values = []
                while words[index] not in ("+", ";"):
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                add_blocker(layer, (min(xs), min(ys), max(xs), max(ys)), name)
            elif key in ATTRIBUTES:
                if key == "USE":
                    use = words[index + 2]
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                fail(f"{kind} line {number}: {key} not read")
        if kept is not None and use not in SUPPLY:
            nets_checked[name] = kept


read_nets("SPECIALNETS")
read_nets("NETS")

# LAYERS OF THE NETS
layer_misses = []
unrouted = 0
for name, shapes in sorted(nets_checked.items()):
    if not shapes:
        unrouted += 1
    outside = collections.Counter()
    first = {}
    for layer, rect, what in shapes:
        if layer not in allowed_layers:
            outside[(layer, what)] += 1
            first.setdefault(layer, ((rect[0] + rect[2]) / 2 / units, (rect[1] + rect[3]) / 2 / units))
    if outside:
        found = []
        for layer in [layer for layer in layer_order if layer in first]:
            counts = [f"{count} {what}{'s' if count > 1 else ''}" for (other, what), count in sorted(outside.items()) if other == layer]
            x, y = first[layer]
            found.append(f"{layer} ({', '.join(counts)}, first at {x:.3f} {y:.3f} um)")
        layer_misses.append(f"MISS  layers: net {unescape(name)} has shapes above {args.top_layer} on {'; '.join(found)}")

# ACCESS POINTS
# Candidate points lie on the tracks of M2 across each M1 rectangle of the pin.
cross_axis = "Y" if layer_direction[second_metal] == "HORIZONTAL" else "X"
track_sets = tracks.get((second_metal, cross_axis))
if not track_sets:
    fail(f"no {cross_axis} tracks for {second_metal}")
along_axis = "X" if cross_axis == "Y" else "Y"
along_sets = tracks.get((first_metal, along_axis), [])


def track_values(sets, low, high):
    values = set()
    for start, count, step in sets:
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (high - start) // step)
        values.update(start + n * step for n in range(first, last + 1))
    return values


via_shapes = {layer: [rect for via_layer, rect in vias[access_via] if via_layer == layer] for layer in blocking_layers}
spacing = {layer: round(layer_spacing[layer] * units) for layer in blocking_layers}
first_pad = via_shapes[first_metal][0]


def candidates(shapes):
    points = set()
    for layer, rect in shapes:
        if layer != first_metal:
            continue
        x0, y0, x1, y1 = rect
        if cross_axis == "Y":
            crossings = track_values(track_sets, y0 - first_pad[1], y1 - first_pad[3])
            alongs = track_values(along_sets, x0 - first_pad[0], x1 - first_pad[2]) | {(x0 + x1) // 2}
            points.update((x, y) for x in alongs for y in crossings)
        else:
            crossings = track_values(track_sets, x0 - first_pad[0], x1 - first_pad[2])
            alongs = track_values(along_sets, y0 - first_pad[1], y1 - first_pad[3]) | {(y0 + y1) // 2}
            points.update((x, y) for x in crossings for y in alongs)
    fitting = set()
    for x, y in points:
        pad = (x + first_pad[0], y + first_pad[1], x + first_pad[2], y + first_pad[3])
        if any(layer == first_metal and rect[0] <= pad[0] and rect[1] <= pad[1] and rect[2] >= pad[2] and rect[3] >= pad[3]
               for layer, rect in shapes):
            fitting.add((x, y))
    return sorted(fitting)


def blocked_by(x, y, instance, pin, net):
    owners = set()
    for layer in blocking_layers:
        for shape in via_shapes[layer]:
            area = grow((x + shape[0], y + shape[1], x + shape[2], y + shape[3]), spacing[layer])
            buckets = {(bx, by) for bx in range(area[0] // BUCKET, area[2] // BUCKET + 1)
                       for by in range(area[1] // BUCKET, area[3] // BUCKET + 1)}
            for bucket in buckets:
                for other_layer, rect, owner in blockers.get(bucket, ()):
                    if other_layer != layer or not overlaps(area, rect):
                        continue
                    if owner == ("pin", instance, pin) or (net is not None and owner == net):
                        continue
                    owners.add(owner)
    return owners


def owner_name(owner):
    if not isinstance(owner, tuple):
        return f"net {unescape(owner)}"
    if owner[0] == "pin":
        return f"{unescape(owner[1])}/{owner[2]}"
    if owner[0] == "cell":
        return f"{unescape(owner[1])} obstruction"
    return owner[1]


access_misses = []
free_counts = collections.Counter()
on_nets = 0
for (instance, pin), shapes in sorted(checked_pins.items()):
    net = pin_net.get((instance, pin))
    if net is not None:
        on_nets += 1
    points = candidates(shapes)
    free = 0
    owners = set()
    for x, y in points:
        found = blocked_by(x, y, instance, pin, net)
        if found:
            owners |= found
        else:
            free += 1
    free_counts[min(free, 3)] += 1
    if not free:
        name = f"pin {unescape(instance)}/{pin} ({'net ' + unescape(net) if net else 'open'})"
        if points:
            by = ", ".join(sorted(owner_name(owner) for owner in owners))
            access_misses.append(f"MISS  access: {name} has no free {access_cut} access point of {len(points)}, blocked by {by}")
        else:
            access_misses.append(f"MISS  access: {name} has no {access_cut} access point on a {second_metal} track")

# FIGURES
pattern = args.revision or "none"
print(f"spare cells {spare_count} (prefix {args.prefix}), revision cells {revision_count} (pattern {pattern})")
print(f"nets on their pins {len(nets_checked)}, without wiring {unrouted}")
print(f"pins {len(checked_pins)}, on nets {on_nets}, open {len(checked_pins) - on_nets}")
print(f"pins by free {access_cut} access points: none {free_counts[0]}, one {free_counts[1]}, two {free_counts[2]}, "
      f"three or more {free_counts[3]}")
for line in layer_misses:
    print(line)
if not layer_misses:
    print(f"PASS  layers: {len(nets_checked)} nets checked, every shape on {first_metal} to {args.top_layer}")
for line in access_misses:
    print(line)
if not access_misses:
    print(f"PASS  access: {len(checked_pins)} pins checked, each with a free {access_cut} access point")
sys.exit(1 if layer_misses or access_misses else 0)
