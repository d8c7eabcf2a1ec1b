import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
failures = []

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:
    failures.append(f"top cells {[cell.name for cell in tops]}, expected {top} alone")
top_cell = tops[0]

# outline against the abstract's size
with open(lef) as abstract:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract.read())
box = top_cell.dbbox()
if size is None:
    failures.append(f"no SIZE in {lef}")
elif abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
    failures.append(f"outline {box.width()} by {box.height()} um, abstract {size.group(1)} by {size.group(2)} um")

# seal ring on EdgeSeal (39/0) and fill on the filler datatype 22
def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(1 for _ in top_cell.begin_shapes_rec(index).each())

seal = shapes(39, 0)
fill = sum(shapes(info.layer, info.datatype) for info in layout.layer_infos() if info.datatype == 22)
if seal == 0:
    failures.append("no seal ring shape on EdgeSeal")
if fill == 0:
    failures.append("no fill shape")

for failure in failures:
    print(f"FAIL gds: {failure}")
print(f"RESULT top {top_cell.name} width {box.width():.3f} height {box.height():.3f} "
      f"layers {layout.layers()} cells {layout.cells()} seal_shapes {seal} fill_shapes {fill} failures {len(failures)}")
sys.exit(1 if failures else 0)
