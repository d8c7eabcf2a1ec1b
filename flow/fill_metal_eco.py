import klayout.db as db

# Metal fill of a metal-only change: the reference's fill tiles are kept,
# except those that the new wires need, and only the windows round the
# routing that changed are filled again. Refilling the whole layer moves the
# tiles of every pocket that a new wire cuts, which can reach a millimetre.
SPACE_TO_METAL = 0.42
FILL_SPACE = 0.42
GRID = 0.005
WINDOW = 5.0
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
METALS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
FILLER, PIN, NOFILL, SLIT = 22, 2, 23, 24

layout = db.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()
dbu = layout.dbu
base = db.Layout()
base.read(reference)  # noqa: F821 (given by -rd)
base_top = base.top_cell()
if base.dbu != dbu or base_top.name != top.name:
    raise SystemExit("fill_metal_eco: the reference is not a layout of the same top cell")


def microns(value):
    return int(round(value / dbu))


# the routing: the top cell's own shapes and its vias
def routing(source, cell, layer, datatype):
    index = source.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    vias = db.RecursiveShapeIterator(source, cell, index)
    vias.unselect_all_cells()
    vias.select_cells("VIA_*")
    return db.Region(cell.shapes(index)) + db.Region(vias)


# every shape in the window and a margin round it, of the cells too, so
# that a tile at the window's edge keeps clear of metal just outside
def within(layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None or window.is_empty():
        return db.Region()
    reach = window.sized(microns(2.0))
    return db.Region(db.RecursiveShapeIterator(layout, top, index, reach, False)) & reach


for number, layer in METALS.items():
    drawn_layers = ((layer, 0), (layer, PIN))
    changed = db.Region()
    for pair in drawn_layers:
        changed += routing(layout, top, *pair) ^ routing(base, base_top, *pair)
    window = changed.merged().sized(microns(WINDOW))
    drawn = db.Region()
    for pair in drawn_layers:
        drawn += within(*pair, window)
    keep_out = (drawn.sized(microns(SPACE_TO_METAL + GRID)) + within(layer, NOFILL, window) + within(layer, SLIT, window)
                + within(*TRANS, window).sized(microns(1.0)) + within(*NO_METAL_FILLER, window))

    # the reference's tiles, less those that the new wires need
    tiles = {}
    for name in (f"metal{number}_fill_large", f"metal{number}_fill_small"):
        base_cell = base.cell(name)
        if base_cell is not None:
            cell = layout.create_cell(name)
            cell.shapes(layout.layer(layer, FILLER)).insert(base_cell.bbox())
            tiles[base_cell.cell_index()] = cell
    placements = [(instance.cell_inst, instance.bbox()) for instance in base_top.each_inst() if instance.cell_index in tiles]
    needed = db.Region([box for _, box in placements]).interacting(changed.sized(microns(SPACE_TO_METAL + GRID)))
    taken = {(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in needed.each())}
    kept = db.Region()
    for array, box in placements:
        if (box.left, box.bottom, box.right, box.top) in taken:
            continue
        array.cell_index = tiles[array.cell_index].cell_index()
        top.insert(array)
        kept.insert(box)

    # new tiles in the windows, clear of the metal and of the kept tiles,
    # filled in a cell of their own and then moved into the top cell
    added = 0
    small = tiles.get(base.cell(f"metal{number}_fill_small").cell_index()) if base.cell(f"metal{number}_fill_small") else None
    if small is not None and not window.is_empty():
        near = kept.interacting(window.sized(microns(FILL_SPACE + 1.0)))
        free = (window - keep_out - near.sized(microns(FILL_SPACE + GRID))).merged()
        scratch = layout.create_cell(f"metal{number}_fill_new")
        scratch.fill_region(free, small.cell_index(), db.Box(0, 0, microns(1.0), microns(1.0)),
                            db.Vector(microns(1.5), 0), db.Vector(0, microns(1.5)), None, None, db.Vector(0, 0), None)
        grid = microns(GRID)
        placed = []
        for instance in scratch.each_inst():
            array = instance.cell_inst
            for column in range(max(array.na, 1)):
                for row in range(max(array.nb, 1)):
                    origin = array.trans.disp + array.a * column + array.b * row if array.is_regular_array() else array.trans.disp
                    snapped = db.Point(round(origin.x / grid) * grid, round(origin.y / grid) * grid)
                    placed.append(db.Box(snapped.x, snapped.y, snapped.x + microns(1.0), snapped.y + microns(1.0)))
        layout.delete_cell(scratch.cell_index())
        # A tile of one pocket can come closer than 0.42 um to one of the
        # next, where a pocket wraps round the end of a wire.
        space = microns(FILL_SPACE)
        bucket = microns(4.0)
        chosen = {}
        for box in sorted(placed, key=lambda box: (box.bottom, box.left)):
            near = [other
                    for bx in range(box.left // bucket - 1, box.right // bucket + 2)
                    for by in range(box.bottom // bucket - 1, box.top // bucket + 2)
                    for other in chosen.get((bx, by), ())]
            if any(max(other.left - box.right, box.left - other.right, 0) ** 2
                   + max(other.bottom - box.top, box.bottom - other.top, 0) ** 2 < space * space for other in near):
                continue
            chosen.setdefault((box.left // bucket, box.bottom // bucket), []).append(box)
            top.insert(db.CellInstArray(small.cell_index(), db.Trans(db.Vector(box.left, box.bottom))))
            added += 1
    print(f"fill_metal_eco: Metal{number} {len(taken)} tiles of the reference taken out, {added} new ones in "
          f"{window.area() * dbu * dbu / 1e6:.4f} mm2 of windows")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (given by -rd)
