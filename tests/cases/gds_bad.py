#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

SITE_WIDTH = 0.48

parser = argparse.ArgumentParser(description="Write bad copies of a final GDS for the layer comparison.")
parser.add_argument("reference")
parser.add_argument("output", help="folder for moved.gds and removed.gds")
parser.add_argument("--move", default="sg13g2_inv_1", help="standard cell of which one instance moves by a site")
parser.add_argument("--remove", default="sg13g2_fill_1", help="filler cell of which one instance is removed")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.reference)
top = layout.top_cell()


def lowest_left(name):
    if not layout.has_cell(name):
        sys.exit(f"gds_bad: no cell {name} in {arguments.reference}")
    placed = [parent.child_inst() for parent in layout.cell(name).each_parent_inst()
              if parent.parent_cell_index() == top.cell_index()]
    if not placed:
        sys.exit(f"gds_bad: no instance of {name} in {top.name}")
    return min(placed, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


def microns(point):
    return f"{point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f} um"


os.makedirs(arguments.output, exist_ok=True)

# the move is undone before the filler goes, so each copy holds one change
moved = lowest_left(arguments.move)
shift = db.Trans(db.Vector(round(SITE_WIDTH / layout.dbu), 0))
origin = moved.trans.disp
moved.transform(shift)
layout.write(os.path.join(arguments.output, "moved.gds"))
print(f"moved.gds: {arguments.move} at {microns(origin)} moved by {SITE_WIDTH} um")
moved.transform(shift.inverted())

removed = lowest_left(arguments.remove)
origin = removed.trans.disp
removed.delete()
layout.write(os.path.join(arguments.output, "removed.gds"))
print(f"removed.gds: {arguments.remove} at {microns(origin)} removed")
