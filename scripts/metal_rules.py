#!/usr/bin/env python3
# ============================================================================
# metal_rules.py
# Minimum area and spacing of Metal2 to Metal4 on a level's final GDS
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/metal_rules.py GDS [TOP_CELL]
#
# Runs four rules of the kit's DRC on the whole layout as streamed, with
# every partition instance drawn in full:
#
#   M2.b  Metal2 space or notch at least 0.21 um (euclidean)
#   M2.d  Metal2 area at least 0.144 um2
#   M3.d  Metal3 area at least 0.144 um2
#   M4.d  Metal4 area at least 0.144 um2
#
# Values as the kit's rule deck states them (IHP SG13G2 layout rules,
# sections 5.17). Drawing layers only (10/0, 30/0, 50/0), as the kit's
# deck reads them. It prints one line per rule, and the first markers of
# each, and exits 1 if any rule has a marker or the GDS cannot be read.
#
# It stands in for the sign-off run's drc check of the top on these rules,
# whose markers all lie inside the partition instances (README, status).

import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL metal_rules: the klayout module is not available")
    sys.exit(1)

RULES = [
    # name, layer, kind, value
    ("M2.b", 10, "space", 0.21),
    ("M2.d", 10, "area", 0.144),
    ("M3.d", 30, "area", 0.144),
    ("M4.d", 50, "area", 0.144),
]

SHOWN = 5


def main(argv):
    if len(argv) < 2:
        print("usage: metal_rules.py GDS [TOP_CELL]")
        return 1
    gds = argv[1]
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        print(f"FAIL metal_rules: cannot read {gds}: {error}")
        return 1
    if len(argv) > 2:
        top = layout.cell(argv[2])
        if top is None:
            print(f"FAIL metal_rules: no cell {argv[2]} in {gds}")
            return 1
    else:
        top = layout.top_cell()
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = 1

    failed = 0
    for name, layer, kind, value in RULES:
        index = layout.find_layer(layer, 0)
        if index is None:
            print(f"FAIL {name}: layer {layer}/0 is not in {gds}")
            failed += 1
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            print(f"FAIL {name}: layer {layer}/0 is empty in {gds}")
            failed += 1
            continue
        merged = region.merged()
        if kind == "area":
            limit = int(round(value / (dbu * dbu)))
            markers = [p.bbox() for p in merged.with_area(0, limit, False).each()]
        else:
            distance = int(round(value / dbu))
            pairs = merged.space_check(distance, False, db.Metrics.Euclidian)
            notches = merged.notch_check(distance, False, db.Metrics.Euclidian)
            markers = [e.bbox() for e in pairs.each()] + [e.bbox() for e in notches.each()]
        state = "PASS" if not markers else "FAIL"
        print(f"{state} {name}: {len(markers)} markers, {merged.count()} merged polygons of {layer}/0")
        for box in markers[:SHOWN]:
            print(f"    at {box.to_dtype(dbu)}")
        if markers:
            failed += 1

    print(f"metal_rules: {len(RULES) - failed} of {len(RULES)} rules clean on {gds}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
