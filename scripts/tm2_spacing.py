# ============================================================================
# tm2_spacing.py
# TopMetal2 spacing beside wide lines (TM2.bR)
# ============================================================================

# Run as: $PYTHON_EXE scripts/tm2_spacing.py LAYOUT.gds [LAYER.map]

import os
import sys

import klayout.db as db

# The kit's rule: lines at least 5 um apart where one is wider than 5 um and
# they run side by side for over 50 um
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


def drawn_layers(map_file, name):
    """GDS layer and datatype of each drawn purpose of one layer in a map."""
    found = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and {"NET", "SPNET"} & set(fields[1].split(",")):
                found.add((int(fields[2]), int(fields[3])))
    return sorted(found)


if len(sys.argv) not in (2, 3):
    fail("usage: tm2_spacing.py LAYOUT.gds [LAYER.map]")
gds = sys.argv[1]
default_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
map_file = sys.argv[2] if len(sys.argv) == 3 else default_map

# ============================================================================
# Layout
# ============================================================================

if not os.path.isfile(map_file):
    fail(f"cannot read the layer map {map_file}")
layers = drawn_layers(map_file, "TopMetal2")
if not layers:
    fail(f"{map_file} gives no drawn TopMetal2 layer")

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"cannot read {gds}: {str(error).splitlines()[0]}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, not one")
top = tops[0]

# Every TopMetal2 shape of the hierarchy, merged, so that rings, straps and
# pins that abut count as one line
lines = db.Region()
for layer, datatype in layers:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        lines.insert(db.Region(top.begin_shapes_rec(index)))
lines.merge()

# ============================================================================
# Check
# ============================================================================

# The kit's own method: shrinking by half the width and growing back keeps
# only the parts wider than 5 um, and every line is measured against them.
# Shielding is off, because a wide line's own edge in the first region would
# shield it from its neighbour.
dbu = layout.dbu
half = round(WIDTH_UM / 2 / dbu)
wide = lines.sized(-half).sized(half)
pairs = lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                               round(RUN_UM / dbu) + 1, None, False)

# A pair of two wide lines is found from both sides
violations = {}
for pair in pairs.each():
    box = pair.bbox()
    key = (box.left, box.bottom, box.right, box.top)
    run = max(pair.first.length(), pair.second.length()) * dbu
    violations[key] = (pair.distance() * dbu, run, box.center())

layer_names = " ".join(f"{layer}/{datatype}" for layer, datatype in layers)
for distance, run, centre in sorted(violations.values(), key=lambda v: (v[2].x, v[2].y)):
    print(f"FAIL tm2_spacing: {distance:.2f} um apart for {run:.2f} um at "
          f"({centre.x * dbu:.2f}, {centre.y * dbu:.2f}) in {top.name}")

summary = (f"{lines.count()} TopMetal2 shapes ({layer_names}), {wide.count()} wider than {WIDTH_UM:g} um, "
           f"in {gds}")
places = f"{len(violations)} place" + ("s" if len(violations) != 1 else "")
if violations:
    fail(f"{places} under {SPACE_UM:g} um beside a wide line for over {RUN_UM:g} um, {summary}")
print(f"PASS tm2_spacing: none under {SPACE_UM:g} um beside a wide line for over {RUN_UM:g} um, {summary}")
