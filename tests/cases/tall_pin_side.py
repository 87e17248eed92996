#!/usr/bin/env python3
# deliberate test bug: a copy of a tall-part DEF with the clk port moved from the west edge to the south edge

import os
import re
import sys

USAGE = """usage: tall_pin_side.py DEF FOLDER

The PINS entry of clk takes the layer shape and edge position of pclk, on the free M5 track midway between
pclk and the south-edge port west of it. FOLDER receives the copy, under the name of DEF, and expected.txt,
whose lines are the patterns of the MISS lines that the tall floorplan check must give, and nothing else.
FOLDER must not be the folder of the DEF.
"""

PORT = "clk"
MODEL = "pclk"


def fail(text):
    sys.exit(f"tall_pin_side: {text}")


def section(lines, name):
    head = next((n for n, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    tail = next((n for n, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if head is None or tail is None:
        fail(f"no {name} section in the DEF")
    return head, tail


# Line numbers of a pin's entry, from its name to the line that ends it
def pin_entry(lines, head, tail, name):
    start = next((n for n in range(head + 1, tail) if lines[n].startswith(f"    - {name} + NET ")), None)
    if start is None:
        fail(f"no pin {name}")
    end = next(n for n in range(start, tail) if lines[n].rstrip().endswith(";"))
    return start, end


def shape(lines, start, end, name):
    layers = [n for n in range(start, end + 1) if re.match(r"^\s+\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*$", lines[n])]
    places = [n for n in range(start, end + 1) if re.match(r"^\s+\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \S+ ;\s*$", lines[n])]
    if len(layers) != 1 or len(places) != 1:
        fail(f"pin {name} has {len(layers)} shapes and {len(places)} places, not one of each")
    return layers[0], places[0]


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    def_path, folder = sys.argv[1:]
    if os.path.realpath(folder) == os.path.dirname(os.path.realpath(def_path)):
        fail("FOLDER is the folder of the DEF: the copy must go elsewhere")
    with open(def_path) as file:
        lines = file.read().split("\n")

    # South-edge ports and the M5 tracks
    match = next((re.match(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line) for line in lines if line.startswith("DIEAREA")), None)
    if not match:
        fail("no DIEAREA from the origin in the DEF")
    tracks = next((re.match(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M5 ;", line) for line in lines
                   if re.match(r"^TRACKS X .* LAYER M5 ;", line)), None)
    if not tracks:
        fail("no vertical M5 tracks in the DEF")
    origin, step = int(tracks.group(1)), int(tracks.group(2))
    head, tail = section(lines, "PINS")
    south = []
    for n in range(head + 1, tail):
        place = re.match(r"^\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[n])
        if place and int(place.group(2)) < 1000:
            south.append(int(place.group(1)))

    start, end = pin_entry(lines, head, tail, MODEL)
    model_layer, model_place = shape(lines, start, end, MODEL)
    model_x = int(re.search(r"\( (-?\d+) ", lines[model_place]).group(1))
    west = max((x for x in south if x < model_x), default=None)
    if west is None:
        fail(f"no south-edge port west of {MODEL}")
    x = origin + round(((west + model_x) / 2 - origin) / step) * step
    if x in south:
        fail(f"the M5 track at {x} already holds a port")

    start, end = pin_entry(lines, head, tail, PORT)
    layer, place = shape(lines, start, end, PORT)
    if not re.search(r"LAYER M[46] ", lines[layer]):
        fail(f"pin {PORT} is not on M4 or M6: {lines[layer].strip()}")
    old = f"{lines[layer].strip()} {lines[place].strip()}"
    lines[layer] = lines[model_layer]
    lines[place] = re.sub(r"\( -?\d+ ", f"( {x} ", lines[model_place], count=1)
    print(f"{PORT}: {old} becomes {lines[layer].strip()} {lines[place].strip()}")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, os.path.basename(def_path)), "w") as file:
        file.write("\n".join(lines))
    expected = [rf"^MISS  {PORT} enters on the west edge on M4/M6 {PORT} \(south M5\)$",
                rf"^MISS  {PORT} lies between head 1 and head 2, within 10 um of mid-height "]
    with open(os.path.join(folder, "expected.txt"), "w") as file:
        file.write("\n".join(expected) + "\n")


main()
