import sys

import klayout.db as db

# gds_good.gds and gds_bad.gds are written by this script into the folder
# that its argument names. Both hold one
# cell with a wire on each layer from M1 to M7 and the vias between them,
# and the bad one adds a V7 and an M8 shape.

good = [(19, 0), (21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0),
        (50, 0), (55, 0), (60, 0), (65, 0), (70, 0), (70, 251), (100, 0)]
bad = good + [(75, 0), (80, 0)]

for name, layers in (("gds_good", good), ("gds_bad", bad)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for number, (layer, datatype) in enumerate(layers):
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.Box(0, 100 * number, 2000, 100 * number + 72))
    options = db.SaveLayoutOptions()
    options.gds2_libname = "GENERATED_BY_GDS_CASES_PY"
    options.gds2_write_timestamps = False
    layout.write(f"{sys.argv[1]}/{name}.gds", options)
