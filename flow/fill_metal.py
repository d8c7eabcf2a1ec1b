import sys

import klayout.db as db

# Metal1 to Metal5 fill, denser than the kit's.
# The kit's fill sets 1 um squares 1.5 to 2 um apart in the gaps between
# routes, which left 800 um windows over the rows at 16 to 24% (MnFil.h wants
# 25%). Here the gaps take 3 um squares first and then 1 um squares 0.5 um
# apart, each aligned to its pocket. The keep-outs are the kit's: 0.42 um from drawn metal and 1 um from
# TRANS, with the nofill, slit and NoMetFiller layers left empty.
SPACE_TO_METAL = 0.42
FILL_SPACE = 0.42
GRID = 0.005
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
METALS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
FILLER, PIN, NOFILL, SLIT = 22, 2, 23, 24

layout = db.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    return region


seal = shapes(*EDGE_SEAL).merged()
frame = seal.holes()
if frame.is_empty():
    sys.exit("fill_metal: no seal ring in the top cell")
common = shapes(*TRANS).sized(microns(1.0)) + shapes(*NO_METAL_FILLER)


def tile_cell(name, layer, size):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILLER)).insert(db.Box(0, 0, microns(size), microns(size)))
    return cell


# tiles on a grid of their own in each pocket, the rest of the pocket kept
# for the next size
def fill(free, cell, size, step):
    left = db.Region()
    top.fill_region(free, cell.cell_index(), db.Box(0, 0, microns(size), microns(size)),
                    db.Vector(microns(step), 0), db.Vector(0, microns(step)), None,
                    left, db.Vector(microns(step - size), microns(step - size)), None)
    return left


for number, layer in METALS.items():
    drawn = shapes(layer, 0) + shapes(layer, PIN)
    keep_out = drawn.sized(microns(SPACE_TO_METAL + GRID)) + shapes(layer, NOFILL) + shapes(layer, SLIT) + common
    free = (frame - keep_out).merged()
    large = tile_cell(f"metal{number}_fill_large", layer, 3.0)
    small = tile_cell(f"metal{number}_fill_small", layer, 1.0)
    left = fill(free, large, 3.0, 4.0)
    left = fill(left, small, 1.0, 1.5)
    fill(left, small, 1.0, 1.5)
    # Each pocket's grid starts where the pocket does, off the 5 nm drawing
    # grid. The tiles move onto it, by less than the extra 5 nm kept from
    # the metal.
    area = 0.0
    grid = microns(GRID)
    for cell, size in ((large, 3.0), (small, 1.0)):
        tiles = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        for instance in tiles:
            origin = instance.cell_inst.trans.disp
            snapped = db.Vector(round(origin.x / grid) * grid, round(origin.y / grid) * grid)
            if snapped != origin:
                instance.transform(db.Trans(snapped - origin))
    # The filler of one pocket can come closer than 0.42 um (MnFil.b) to the
    # filler of the next, where a pocket wraps round the end of a wire. Such
    # tiles go, the small ones first.
    kept = {}
    removed = 0
    space = microns(FILL_SPACE)
    bucket = microns(4.0)
    for cell in (large, small):
        for instance in [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]:
            if instance.is_regular_array():
                instance.explode()
    tiles = [(instance, instance.bbox()) for cell in (large, small)
             for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    for instance, box in tiles:
        near = [kept_box
                for bx in range(box.left // bucket - 1, box.right // bucket + 2)
                for by in range(box.bottom // bucket - 1, box.top // bucket + 2)
                for kept_box in kept.get((bx, by), ())]
        if any(max(other.left - box.right, box.left - other.right, 0) ** 2
               + max(other.bottom - box.top, box.bottom - other.top, 0) ** 2 < space * space
               for other in near):
            instance.delete()
            removed += 1
            continue
        kept.setdefault((box.left // bucket, box.bottom // bucket), []).append(box)
    for cell, size in ((large, 3.0), (small, 1.0)):
        area += sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index()) * size * size
    print(f"fill_metal: Metal{number} {area / 1e6:.3f} mm2 of fill, {removed} tiles too close to others taken out")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (given by -rd)
