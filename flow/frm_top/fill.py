# ============================================================================
# fill.py
# Density fill in the merged top GDS
# ============================================================================

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


die = pya.Region(top.bbox())
inside = die.sized(-um(2.0))

# ============================================================================
# Density windows
# ============================================================================

# The kit's density deck steps 800 um windows by 400 um from the lower left
# corner of the layout and adds a last row and column that end on its top and
# right edges.
chip = top.bbox()


def window_starts(low, high):
    starts = [low + step * um(400) for step in range(max(1 + (high - low - um(800)) // um(400), 1))]
    if high > starts[-1] + um(800):
        starts.append(high - um(800))
    return starts


windows = [pya.Box(x, y, x + um(800), y + um(800)) for x in window_starts(chip.left, chip.right)
           for y in window_starts(chip.bottom, chip.top)]


class Sums(pya.TileOutputReceiver):
    def __init__(self):
        self.values = [0.0] * (len(windows) + 1)

    def put(self, ix, iy, tile, values, dbu, clip):
        for number, value in enumerate(values):
            self.values[number] += value


# Tiles on three threads give the drawn area of a layer, whole and in every
# window, and the room left for fill at the given distance from its shapes
# and pins.  The processor reads its inputs only when it runs, so every
# region handed to it must stay referenced until then.
def survey(layer, distance, keep):
    sums = Sums()
    free = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = 3
    tiles.tile_size(200.0, 200.0)
    tiles.tile_border(distance + 1.0, distance + 1.0)
    tiles.input("drawn", top.begin_shapes_rec(layout.layer(layer, 0)))
    tiles.input("pins", top.begin_shapes_rec(layout.layer(layer, 2)))
    room = inside - keep
    tiles.input("room", room)
    for number, window in enumerate(windows):
        tiles.var("w%d" % number, window)
    tiles.output("sums", sums)
    tiles.output("free", free)
    areas = ", ".join(["metal.area"] + ["metal.area(w%d)" % number for number in range(len(windows))])
    tiles.queue("var metal = drawn & _tile; _output(sums, [%s]); "
                "_output(free, (room & _tile) - (drawn + pins).sized(%d))" % (areas, um(distance)))
    tiles.execute("Survey of %d/0" % layer)
    free.merge()
    return sums.values[0], sums.values[1:], free


# Keep the fill shapes of the given tenths of a diagonal raster, so that what
# is left stays evenly spread, inside the area or everywhere
def thin(added, tenths, area=None):
    kept = pya.Region()
    kept.merged_semantics = False
    step = um(5.6)
    for polygon in added.each():
        center = polygon.bbox().center()
        if (area is not None and not area.contains(center)) or \
                (center.x // step + 3 * (center.y // step)) % 10 < tenths:
            kept.insert(polygon)
    return kept


# Fill never takes a layer past its cap, globally or in a window, and is
# thinned a tenth at a time until it fits.  A layer whose drawn density
# already reaches the global cap gets no fill at all.
def limit(name, drawn, drawn_windows, added, global_cap, window_cap):
    if drawn >= global_cap * die.area():
        print("Fill %-10s skipped, drawn density %.1f%% already at the %.0f%% cap" %
              (name, 100.0 * drawn / die.area(), 100.0 * global_cap))
        return pya.Region()
    tenths = 10
    while tenths > 0 and drawn + added.area() > global_cap * die.area():
        tenths -= 1
        added = thin(added, tenths)
    if window_cap is None:
        return added
    for window, window_drawn in zip(windows, drawn_windows):
        window_tenths = tenths
        while window_tenths > 0 and window_drawn + added.area(window) > window_cap * window.area():
            window_tenths -= 1
            added = thin(added, window_tenths, window)
    return added


def report(name, layer, drawn, drawn_windows, added):
    window_density = [(window_drawn + added.area(window)) / window.area()
                      for window, window_drawn in zip(windows, drawn_windows)]
    print("Fill %-10s %d/22 %9d shapes, density %5.1f%% with fill, windows %5.1f%% to %5.1f%%" %
          (name, layer, added.count(), 100.0 * (drawn + added.area()) / die.area(),
           100.0 * min(window_density), 100.0 * max(window_density)))


# ============================================================================
# Keep-outs
# ============================================================================

# SRAM macros keep their own Metal1 to Metal4, and some of their cells are
# empty in the kit's GDS, so no fill goes over them on those layers.
srams = pya.Region()
targets = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")
           and cell.name.endswith("_bist")]
iterator = pya.RecursiveInstanceIterator(layout, top)
iterator.targets = targets
while not iterator.at_end():
    srams.insert(iterator.current_inst_element().inst().bbox().transformed(iterator.trans()))
    iterator.next()
srams.merge()

# Device fill stays out of every cell, so it lies only in the top's own
# free space: margins, channels and the gaps round macros.
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
cells.merge()

transistors = shapes(26, 0)
no_metal_fill = shapes(160, 0)


# Each pass puts fill cells on a raster of footprints in what the passes
# before it left, and returns the flattened shapes and what is still free
def place(name, region, passes):
    holder = layout.create_cell(name + "_HOLDER")
    for number, (footprint, cell_shapes) in enumerate(passes):
        pattern = layout.create_cell("%s_FILL%d" % (name, number))
        for layer, datatype, x1, y1, x2, y2 in cell_shapes:
            pattern.shapes(layout.layer(layer, datatype)).insert(box(x1, y1, x2, y2))
        remaining = pya.Region()
        holder.fill_region(region, pattern.cell_index(), box(0, 0, *footprint), None,
                           remaining, pya.Vector(), None)
        region = remaining
    holder.flatten(-1, True)
    placed = {}
    for layer, datatype in sorted({(shape[0], shape[1]) for _, cell_shapes in passes for shape in cell_shapes}):
        placed[layer] = pya.Region(holder.shapes(layout.layer(layer, datatype)))
        placed[layer].merged_semantics = False
    holder.delete()
    return placed, region


def insert(layer, added):
    top.shapes(layout.layer(layer, 22)).insert(added)


# ============================================================================
# Metal1 to Metal5
# ============================================================================

# Squares of 4 um, 1.2 um apart, go in open space first.  The gaps left
# between routes then get pieces of their own.  Streets 0.6 um wide on a
# 5.6 um grid cut the gaps across the routing direction first and along it
# only where a piece is still wider than 5 um, so that a narrow gap is not
# split lengthwise, and every part of a piece narrower than 1 um is dropped.
# The fill of each layer stops at 55% of the die and 70% of any window, below
# the kit's limits of 60% and 75%.
pitch = um(5.6)
across_x = pya.Region()
across_y = pya.Region()
for x in range(chip.left - chip.left % pitch, chip.right, pitch):
    across_x.insert(pya.Box(x, chip.bottom, x + um(0.6), chip.top))
for y in range(chip.bottom - chip.bottom % pitch, chip.top, pitch):
    across_y.insert(pya.Box(chip.left, y, chip.right, y + um(0.6)))


def opened(region):
    return region.sized(-um(0.5)).sized(um(0.5))


for name, layer, vertical in (("Metal1", 8, False), ("Metal2", 10, True), ("Metal3", 30, False),
                              ("Metal4", 50, True), ("Metal5", 67, False)):
    keep = shapes(layer, 23) + shapes(layer, 24) + transistors.sized(um(1.0)) + no_metal_fill
    if layer != 67:
        keep += srams
    drawn, drawn_windows, free = survey(layer, 0.42, keep)
    placed, gaps = place(name, free, [((5.2, 5.2), [(layer, 22, 0.6, 0.6, 4.6, 4.6)])])

    first, second = (across_y, across_x) if vertical else (across_x, across_y)
    pieces = opened(gaps - first)
    if vertical:
        wide = pieces.with_bbox_width(um(5.0) + 1, None, False)
    else:
        wide = pieces.with_bbox_height(um(5.0) + 1, None, False)
    pieces = (pieces - wide) + opened(wide - second)

    # Pieces that the cuts left too narrow or too close to each other go
    pieces.merge()
    faults = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.6)).polygons(1)
    pieces -= pieces.interacting(faults)

    added = placed[layer] + pieces
    added.merged_semantics = False
    added = limit(name, drawn, drawn_windows, added, 0.55, 0.70)
    insert(layer, added)
    report(name, layer, drawn, drawn_windows, added)

# ============================================================================
# TopMetal1 and TopMetal2
# ============================================================================

# Blocks of 5 um x 10 um, 3 um apart and 3 um from drawn metal.  A power grid
# can draw these layers close to their 70% limit, so the fill is capped at
# 65% of the die.
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    keep = shapes(layer, 23) + shapes(layer, 24) + transistors.sized(um(4.9)) + no_metal_fill
    drawn, drawn_windows, free = survey(layer, 3.0, keep)
    placed, _ = place(name, free, [((8.0, 13.0), [(layer, 22, 1.5, 1.5, 6.5, 11.5)])])
    added = limit(name, drawn, drawn_windows, placed[layer], 0.65, None)
    insert(layer, added)
    report(name, layer, drawn, drawn_windows, added)

# ============================================================================
# Activ and GatPoly
# ============================================================================

# One Activ square and one GatPoly bar a footprint, 1.1 um apart, outside
# every cell
keep = cells.sized(um(1.2)) + shapes(1, 23) + shapes(5, 23)
placed, _ = place("Device", inside - keep, [((5.0, 7.0), [(1, 22, 0.8, 0.8, 4.2, 4.2), (5, 22, 0.4, 5.3, 4.6, 6.7)])])
for name, layer in (("Activ", 1), ("GatPoly", 5)):
    insert(layer, placed[layer])
    print("Fill %-10s %d/22 %9d shapes" % (name, layer, placed[layer].count()))

layout.write(output)
