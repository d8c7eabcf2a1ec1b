#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
PAD_WIDTH = 80.0

parser = argparse.ArgumentParser(description="Write a pad row that breaks the kit's rules for the ring DRC.")
parser.add_argument("output", help="GDS to write")
arguments = parser.parse_args()

library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds")
layout = db.Layout()
layout.read(library)
top = layout.create_cell("ring_bad")

# supply pads abutting signal pads and each other, with no filler,
# at the pads' 80 um footprint, inside which their drawing reaches 0.62 um out
x = 0.0
for name in ["sg13g2_IOPadIn", "sg13g2_IOPadVdd", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIn"]:
    if not layout.has_cell(name):
        sys.exit(f"ring_bad: no cell {name} in {library}")
    cell = layout.cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    x += PAD_WIDTH

# two 10 um TopMetal2 lines 2 um apart over 100 um
layer = layout.layer(*TOP_METAL2)
top.shapes(layer).insert(db.DBox(0.0, 200.0, 100.0, 210.0))
top.shapes(layer).insert(db.DBox(0.0, 212.0, 100.0, 222.0))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(arguments.output, options)
print(f"ring_bad: {arguments.output}, four abutting pads and two TopMetal2 lines 2 um apart")
