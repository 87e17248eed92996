#!/usr/bin/env python3
"""Picture of the cells that a functional ECO added, on the die with its macros, from the final DEF."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, record_path, picture_path = sys.argv[1:4]

# ADDED CELLS FROM THE ECO RECORD
added = set()
section = ""
for line in open(record_path):
    match = re.match(r"^(\S.*?) \d+$", line.rstrip())
    if match:
        section = match.group(1)
    elif section == "cells added" and line.startswith("  "):
        # The record keeps the layout's escaped brackets, which the DEF may write either way
        added.add(line.split()[0].replace("\\", ""))
if not added:
    sys.exit("the record lists no added cell")

# DIE, MACROS AND CELLS FROM THE DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dcu")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.Box(*die))
found = 0
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
    x, y = int(x), int(y)
    if master.startswith("fakeram_256x64"):
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(16.7 * units), y + int(42 * units)))
    elif master.startswith("fakeram_256x128"):
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(16.7 * units), y + int(84 * units)))
    elif name.replace("\\", "") in added:
        # Each cell is drawn 2 um wide, so that one cell shows at the picture's scale
        top.shapes(cell_layer).insert(db.Box(x - units, y - units, x + units, y + units))
        found += 1
if found != len(added):
    sys.exit(f"{len(added)} cells in the record, {found} in the DEF")

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
for layer, fill, frame in ((die_layer, 0x202020, 0xffffff), (macro_layer, 0x505a70, 0x9aa4c0), (cell_layer, 0xff3030, 0xff3030)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 900, 900)
print(f"{found} added cells drawn")
