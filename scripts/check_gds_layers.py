import re
import sys
from pathlib import Path

import klayout.db as db

gds_path, layer_properties, top_metal = sys.argv[1], sys.argv[2], int(sys.argv[3])
if not Path(gds_path).is_file():
    sys.exit(f"FAIL gds_layers: no GDS at {gds_path}")

# LAYER NAMES
# Taken from the kit's full layer properties, which still name the layers
# that the seven-layer stack removes.

names = {}
with open(layer_properties) as properties:
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", properties.read()):
        names.setdefault(int(number), name)
if not names:
    sys.exit(f"FAIL gds_layers: no layer names read from {layer_properties}")


def above_top(name):
    level = re.match(r"^(M|V)(\d+)$", name)
    if not level:
        return False
    number = int(level.group(2))
    return number > top_metal if level.group(1) == "M" else number >= top_metal


# SHAPES BY LAYER

layout = db.Layout()
layout.read(gds_path)
if layout.cells() == 0:
    sys.exit(f"FAIL gds_layers: {gds_path} holds no cell")
failures = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes == 0:
        continue
    name = names.get(info.layer)
    if name is None:
        verdict = "FAIL"
        reason = "a layer the kit does not name"
    elif above_top(name):
        verdict = "FAIL"
        reason = f"{name}, above M{top_metal}"
    else:
        verdict = "PASS"
        reason = name
    failures += verdict == "FAIL"
    print(f"{verdict} layer {info.layer}/{info.datatype}: {shapes} shapes, {reason}")
print(f"gds layers: {failures} failed in {gds_path}")
sys.exit(1 if failures else 0)
