import sys

import klayout.db as db

# Activ and GatPoly fill in tiles, outside every cell of the top by a margin
# (vias aside).
# The kit's own fill derives its keep-out from every device shape of the
# flattened chip, which at this size did not end in half an hour; the cells'
# outlines serve instead, since fill may not lie over a cell anyway. It runs
# ahead of the metal fill, whose tiles are cells of the top too.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
MARGIN = 1.2

layout = db.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


# inside the seal ring, away from every cell
# the seal ring's Activ and pSD lie on its inner edge, so GatPoly fill keeps
# the margin from that edge too (GFil.d)
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
frame = seal.holes().sized(-microns(MARGIN))
if frame.is_empty():
    sys.exit("fill_activ: no seal ring in the top cell")
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name != "sealring" and not name.upper().startswith("VIA"):
        outlines.insert(instance.bbox())
free = frame - outlines.sized(microns(MARGIN))


def tile(name, layer, shape, step_x, step_y):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.Box(0, 0, microns(shape[0]), microns(shape[1])))
    footprint = db.Box(microns(-(step_x - shape[0]) / 2), microns(-(step_y - shape[1]) / 2),
                       microns(shape[0] + (step_x - shape[0]) / 2), microns(shape[1] + (step_y - shape[1]) / 2))
    top.fill_region(free, cell.cell_index(), footprint, None)
    count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"fill_activ: {count} tiles of {name}, {count * shape[0] * shape[1] / 1e6:.3f} mm2")


# squares of 3.4 um with 1.6 um between them, strips of 5.0 by 1.4 um with
# 1.0 um between them
tile("activ_fill", ACTIV_FILL, (3.4, 3.4), 5.0, 5.0)
tile("gatpoly_fill", GATPOLY_FILL, (5.0, 1.4), 6.0, 2.4)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (given by -rd)
