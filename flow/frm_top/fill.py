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


drawn_area = {}


def drawn(layer, datatype=0):
    region = pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype))).merged()
    if datatype == 0:
        drawn_area[layer] = region.area()
    return region


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


die = pya.Region(top.bbox())
inside = die.sized(-um(2.0))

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


def fill(name, region, passes):
    # Each pass puts fill cells on a raster of footprints in what the passes
    # before it left, and the cells are then flattened into the top cell,
    # which also removes the pattern cells
    holder = layout.create_cell(name + "_HOLDER")
    for number, (footprint, shapes) in enumerate(passes):
        pattern = layout.create_cell("%s_FILL%d" % (name, number))
        for layer, datatype, x1, y1, x2, y2 in shapes:
            pattern.shapes(layout.layer(layer, datatype)).insert(box(x1, y1, x2, y2))
        remaining = pya.Region()
        holder.fill_region(region, pattern.cell_index(), box(0, 0, *footprint), None,
                           remaining, pya.Vector(), None)
        region = remaining
    holder.flatten(-1, True)
    for layer, datatype in sorted({(shape[0], shape[1]) for _, shapes in passes for shape in shapes}):
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(holder.shapes(index))
        added = pya.Region(top.shapes(index))
        added.merged_semantics = False
        total = drawn_area[layer] + added.area()
        print("Fill %-10s %d/%-3d %9d shapes, density %5.1f%% with fill" %
              (name, layer, datatype, top.shapes(index).size(), 100.0 * total / die.area()))
    holder.delete()


# ============================================================================
# Metal1 to Metal5
# ============================================================================

# Squares of 4 um, 1.2 um apart, in open space, then squares of 2 um, the
# least filler width, 0.6 um apart, in the gaps between routes
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    keep = drawn(layer).sized(um(0.42)) + drawn(layer, 23)
    if layer != 67:
        keep += srams
    fill(name, inside - keep, [((5.2, 5.2), [(layer, 22, 0.6, 0.6, 4.6, 4.6)]),
                               ((2.6, 2.6), [(layer, 22, 0.3, 0.3, 2.3, 2.3)])])

# ============================================================================
# TopMetal1 and TopMetal2
# ============================================================================

# Blocks of 5 um x 10 um, 3 um apart and 3 um from drawn metal
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    keep = drawn(layer).sized(um(3.0)) + drawn(layer, 23)
    fill(name, inside - keep, [((8.0, 13.0), [(layer, 22, 1.5, 1.5, 6.5, 11.5)])])

# ============================================================================
# Activ and GatPoly
# ============================================================================

# One Activ square and one GatPoly bar a footprint, 1.1 um apart, outside
# every cell
drawn(1)
drawn(5)
keep = cells.sized(um(1.2)) + drawn(1, 23) + drawn(5, 23)
fill("Device", inside - keep, [((5.0, 7.0), [(1, 22, 0.8, 0.8, 4.2, 4.2), (5, 22, 0.4, 5.3, 4.6, 6.7)])])

layout.write(output)
