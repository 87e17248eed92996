"""Distance from every standard-cell site of a layout to the nearest spare cluster.

The distance is Manhattan, from the centre of the site to the bounding box of the cluster's cells (zero
inside it). Every site of every row counts, except one whose centre lies on a macro. A cluster is the set
of cells named <prefix><cluster>_<rest>, for example spare_c07_nand2_1 in cluster c07.
"""

import argparse
import collections
import re
import sys

import numpy

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of the cells and macros")
parser.add_argument("--bound", type=float, required=True, help="largest distance allowed, in um")
parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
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
if not sizes:
    sys.exit("no cell sizes in the LEF files")

# ROWS, MACROS AND SPARES
text = open(args.def_file).read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units_match:
    sys.exit(f"{args.def_file}: no UNITS")
units = float(units_match.group(1))

rows = []
for line in re.findall(r"^ROW .*$", text, re.M):
    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
    if not match:
        sys.exit(f"row not read: {line}")
    site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
    if int(count_y) != 1:
        sys.exit(f"row of more than one line of sites: {line}")
    rows.append((site, int(x), int(y), int(count_x), int(step_x)))
if not rows:
    sys.exit(f"{args.def_file}: no rows")
site_height = {site: sizes[site][1] * units for site in {row[0] for row in rows} if site in sizes}

start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS")
if start < 0 or end < 0:
    sys.exit(f"{args.def_file}: no COMPONENTS section")
component = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
macros = []
clusters = collections.defaultdict(list)
spare_masters = collections.Counter()
for name, master, x, y, orient in component.findall(text[start:end]):
    if master in blocks or name.startswith(args.prefix):
        if master not in sizes:
            sys.exit(f"no size for {master} of {name}")
        width, height = (value * units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + width, int(y) + height)
        if master in blocks:
            macros.append(box)
        else:
            cluster = name[len(args.prefix):].split("_")[0]
            clusters[cluster].append(box)
            spare_masters[master] += 1
if not clusters:
    sys.exit(f"{args.def_file}: no cell named {args.prefix}*")

boxes = numpy.array([(min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                      max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
                     for cell_boxes in clusters.values()], dtype=float)

# DISTANCE OF EVERY SITE
worst = -1.0
worst_site = None
total = 0.0
sites = 0
for site, x, y, count, step in rows:
    if site not in site_height:
        sys.exit(f"no size for site {site}")
    centre_y = y + site_height[site] / 2
    centres_x = x + (numpy.arange(count) + 0.5) * step
    keep = numpy.ones(count, dtype=bool)
    for x0, y0, x1, y1 in macros:
        if y0 <= centre_y <= y1:
            keep &= ~((centres_x >= x0) & (centres_x <= x1))
    centres_x = centres_x[keep]
    if not len(centres_x):
        continue
    dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - centres_x[:, None], centres_x[:, None] - boxes[None, :, 2]), 0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - centre_y, centre_y - boxes[:, 3]), 0)
    distance = (dx + dy[None, :]).min(axis=1)
    index = int(distance.argmax())
    if distance[index] > worst:
        worst = float(distance[index])
        worst_site = (centres_x[index], centre_y)
    total += float(distance.sum())
    sites += len(centres_x)
if not sites:
    sys.exit("no standard-cell site")

# FIGURES
print(f"clusters {len(clusters)}")
print(f"spares {sum(spare_masters.values())}")
for master, count in sorted(spare_masters.items()):
    print(f"  {master:26s} {count:5d}")
print(f"sites {sites}")
print(f"distance Manhattan, site centre to cluster box")
print(f"worst {worst / units:.2f} um at site centre {worst_site[0] / units:.3f} {worst_site[1] / units:.3f}")
print(f"mean {total / sites / units:.2f} um")
if worst / units > args.bound:
    print(f"MISS  worst distance {worst / units:.2f} um is above the bound of {args.bound:.2f} um")
    sys.exit(1)
print(f"PASS  worst distance {worst / units:.2f} um is within the bound of {args.bound:.2f} um")
