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


# Activ squares of 3.4 um, 1.6 um apart, each under a GatPoly square that
# covers it by 0.2 um. GatPoly fill that crosses an Activ tile's edge would
# break the 0.18 um end cap of GFil.j, and 3.8 um squares 1.2 um apart meet
# its width and spacing rules.
ACTIV_SIZE = 3.4
GATPOLY_COVER = 0.2
STEP = 5.0
cell = layout.create_cell("activ_fill")
cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(0, 0, microns(ACTIV_SIZE), microns(ACTIV_SIZE)))
cell.shapes(layout.layer(*GATPOLY_FILL)).insert(
    db.Box(-microns(GATPOLY_COVER), -microns(GATPOLY_COVER),
           microns(ACTIV_SIZE + GATPOLY_COVER), microns(ACTIV_SIZE + GATPOLY_COVER)))
border = microns((STEP - ACTIV_SIZE) / 2)
footprint = db.Box(-border, -border, microns(ACTIV_SIZE) + border, microns(ACTIV_SIZE) + border)
top.fill_region(free, cell.cell_index(), footprint, None)
count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
print(f"fill_activ: {count} tiles, {count * ACTIV_SIZE ** 2 / 1e6:.3f} mm2 of Activ, "
      f"{count * (ACTIV_SIZE + 2 * GATPOLY_COVER) ** 2 / 1e6:.3f} mm2 of GatPoly")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (given by -rd)
