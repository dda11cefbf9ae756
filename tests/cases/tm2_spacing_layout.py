# ============================================================================
# tm2_spacing_layout.py
# Small TopMetal2 layout with two TM2.bR violations
# ============================================================================

# Run as: $PYTHON_EXE tests/cases/tm2_spacing_layout.py OUT.gds
#
# Pairs of lines, in um:
#   x =    0  6 and 6 wide, 4 apart, 60 long          violation at (30, 8)
#   x =  200  6 and 6 wide, 4 apart, 40 long          passes (run too short)
#   x =  400  6 and 6 wide, 6 apart, 60 long          passes
#   x =  700  6 and 2 wide, 4 apart, 60 long, in a    violation at (692, 30)
#             subcell turned by 90 degrees
#   x = 1000  4 and 4 wide, 3 apart, 100 long         passes (neither wide)

import os
import sys

import klayout.db as db

map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
with open(map_file) as lines:
    layer, datatype = next((int(f[2]), int(f[3])) for f in (line.split() for line in lines)
                           if len(f) == 4 and f[0] == "TopMetal2" and "NET" in f[1].split(","))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
strap_pair = layout.create_cell("strap_pair")
index = layout.layer(layer, datatype)


def box(cell, x1, y1, x2, y2):
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


box(top, 0, 0, 60, 6)
box(top, 0, 10, 60, 16)

box(top, 200, 0, 240, 6)
box(top, 200, 10, 240, 16)

box(top, 400, 0, 460, 6)
box(top, 400, 12, 460, 18)

box(strap_pair, 0, 0, 60, 6)
box(strap_pair, 0, 10, 60, 12)
top.insert(db.DCellInstArray(strap_pair.cell_index(), db.DCplxTrans(1.0, 90, False, 700, 0)))

box(top, 1000, 0, 1100, 4)
box(top, 1000, 7, 1100, 11)

layout.write(sys.argv[1])
