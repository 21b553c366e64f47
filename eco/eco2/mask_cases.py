import sys

import klayout.db as db

SITE = 0.054

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
outline = top.bbox()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False


def write(name):
    layout.write(f"{sys.argv[2]}/{name}.gds", options)


# EXTRA SHAPES
# A box on 999/0, which the kit's layer properties do not name, and one on
# M3 left of the outline, where it can't merge into the routing.

for name, layer in (("unnamed_layer", (999, 0)), ("m3_shape", (30, 0))):
    box = db.Box(outline.left - 4000, outline.bottom, outline.left - 2000, outline.bottom + 288)
    shape = top.shapes(layout.layer(*layer)).insert(box)
    write(name)
    shape.delete()

# RENAMED TOP CELL

top.name = f"{top.name}_renamed"
write("renamed_top")
top.name = top.name.removesuffix("_renamed")

# FLOP MOVED BY ONE SITE

flop = next(instance for instance in top.each_inst() if instance.cell.name.startswith("DFF"))
flop.transform(db.Trans(round(SITE / layout.dbu), 0))
write("moved_flop")
