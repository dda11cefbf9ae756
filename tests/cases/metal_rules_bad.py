#!/usr/bin/env python3
# Bad input for scripts/metal_rules.py: a GDS whose top cell breaks each of
# its four rules once. A Metal2 square of 0.2 x 0.2 um (M2.d), two Metal2
# lines 0.10 um apart (M2.b), and squares of 0.2 x 0.2 um on Metal3 (M3.d)
# and Metal4 (M4.d), beside shapes of the legal size on each layer.
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("frm_top")
um = lambda v: int(round(v / layout.dbu))

def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))

for layer in (10, 30, 50):
    box(layer, 0.0, 0.0, 10.0, 0.2)          # a legal line
    box(layer, 20.0, 20.0, 20.2, 20.2)       # under 0.144 um2
box(10, 0.0, 0.3, 10.0, 0.5)                  # 0.10 um from the first line
layout.write(sys.argv[1])
