"""Picture of the spare clusters over the layout's rows and macros, from a DEF."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("picture", help="PNG written")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of the cells and macros")
parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
parser.add_argument("--size", type=int, default=1000, help="picture width and height in pixels")
args = parser.parse_args()

# CELL SIZES
sizes = {}
blocks = set()
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
        elif master and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)
        elif master and words[:2] == ["END", master]:
            master = None

# LAYOUT FROM THE DEF
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dcu")
die_layer = layout.layer(1, 0)
row_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
cluster_layer = layout.layer(5, 0)
top.shapes(die_layer).insert(db.Box(*die))

row_region = db.Region()
for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    height = round(sizes[site][1] * units)
    row_region.insert(db.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + height))
top.shapes(row_layer).insert(row_region.merged())

components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
clusters = collections.defaultdict(db.Box)
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", components, re.M):
    if master not in blocks and not name.startswith(args.prefix):
        continue
    width, height = (round(value * units) for value in sizes[master])
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master in blocks:
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(spare_layer).insert(box)
        cluster = name[len(args.prefix):].split("_")[0]
        clusters[cluster] = clusters[cluster] + box
if not clusters:
    sys.exit(f"{args.def_file}: no cell named {args.prefix}*")

# Each cluster is framed at least 4 um wide, so that it shows at the picture's scale
for cluster, box in clusters.items():
    grow = max(0, 2 * units - min(box.width(), box.height()) // 2)
    top.shapes(cluster_layer).insert(box.enlarged(grow, grow))
    top.shapes(cluster_layer).insert(db.Text(cluster, db.Trans(box.right + 3 * units // 2, box.top + units)))

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
for layer, fill, frame, dither in ((die_layer, 0x101010, 0x808080, 0), (row_layer, 0x2c3a2c, 0x2c3a2c, 0),
                                   (macro_layer, 0x505a70, 0x9aa4c0, 0), (cluster_layer, 0xffd000, 0xffd000, 1),
                                   (spare_layer, 0xff3030, 0xff3030, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-color", "#ffd000")
view.max_hier()
view.zoom_fit()
view.save_image(args.picture, args.size, args.size)
print(f"{len(clusters)} clusters, {top.shapes(spare_layer).size()} spare cells drawn in {args.picture}")
