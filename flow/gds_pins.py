# PIN SHAPES AS METAL
# The GDS merge writes the block's pin shapes on each layer's pin datatype (251) only, where KLayout's DRC and
# a parent's connectivity see no metal. The shapes are copied to the drawing datatype (0) of the same layer.
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        copied += 1
layout.write(target)
print(f"{copied} pin shapes copied to their drawing layers")
