# Metal1 to Metal5 fill in the sparse tiles of the layout (KLayout batch mode)
#
# klayout -b -r flow/fill_metal.py -rd input=... -rd output=...
# The kit's metal fill keeps 1.5 to 2 um from every shape, so in rows of fill cells and between
# routes it left 800 um windows under the 25% that the density rules ask for (MnFil.h). Here each
# 100 um tile whose metal stays under 70% gets strips of 1 x 4.5 um along the layer's routing
# direction, 0.42 um from drawn metal and from each other (MFil.c, MFil.b), then 1 x 2 um strips,
# then, in tiles still under 50%, 1 um squares, first on one pattern for each free polygon and
# then on one for each piece left over. Every piece is at least 1 um wide (MFil.a1) and none
# reaches the 5 um limit of MFil.a2.
# The pattern is fitted to each free polygon, which packs the windows beside the SRAMs above 25%
# where one pattern from the origin left them at 21%. Along the seal ring's corners that fit puts
# some pieces off the 5 nm grid, and those pieces are dropped.

import sys
import klayout.db as kdb

tile = 100.0
target = 0.70
spacing = 0.42
strips = [(1.0, 4.5), (1.0, 2.0)]
# Squares for the short gaps that are left
crossing = [(1.0, 1.0)]
horizontal = {"Metal1": (8, True), "Metal2": (10, False), "Metal3": (30, True), "Metal4": (50, False),
              "Metal5": (67, True)}

layout = kdb.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


seal = shapes(39, 0)
if seal.is_empty():
    print("ERROR: no seal ring (EdgeSeal 39/0) in the layout")
    sys.exit(1)
frame = seal.merged().holes().sized(-um(2.0))
box = frame.bbox()
columns = (box.width() + um(tile) - 1) // um(tile)
rows = (box.height() + um(tile) - 1) // um(tile)
keep_out = shapes(160, 0) + shapes(26, 0).sized(um(1.0))

# No fill within 8 um of a bond pad, whose exit rule (Pad.fR) takes fill beside it for metal
# that leaves the pad
for instance in top.each_inst():
    if instance.cell.name.startswith("bondpad"):
        keep_out.insert(instance.bbox().enlarged(um(8.0), um(8.0)))

for name, (layer, along_x) in horizontal.items():
    drawn = shapes(layer, 0)
    filled = shapes(layer, 22)
    # Merged first: wires, via pads and pins overlap, and counted apart they made busy tiles of
    # sparse ones
    metal = (drawn + filled).merged()
    areas = metal.rasterize(box.p1, kdb.Vector(um(tile), um(tile)), columns, rows)
    drawn_areas = areas
    sparse = kdb.Region()
    for row in range(rows):
        for column in range(columns):
            if areas[row][column] < target * um(tile) * um(tile):
                x = box.left + column * um(tile)
                y = box.bottom + row * um(tile)
                sparse.insert(kdb.Box(x, y, x + um(tile), y + um(tile)))
    sparse = sparse.merged() & frame
    near = kdb.Region(sparse.bbox()) if not sparse.is_empty() else kdb.Region()
    free = sparse - (drawn & near).sized(um(spacing)) - (filled & near).sized(um(spacing)) \
        - shapes(layer, 23) - keep_out

    counts = []

    def fill_pass(region, size_x, size_y, index):
        cell = layout.create_cell(f"FILL_{name.upper()}_{index}")
        cell.shapes(layout.layer(layer, 22)).insert(kdb.Box(0, 0, um(size_x), um(size_y)))
        left = kdb.Region()
        top.fill_region(region, cell.cell_index(), kdb.Box(0, 0, um(size_x + spacing), um(size_y + spacing)),
                        None, left, kdb.Vector(um(spacing), um(spacing)), None)
        placed = [parent.child_inst() for parent in cell.each_parent_inst()]
        off_grid = [instance for instance in placed if instance.trans.disp.x % 5 or instance.trans.disp.y % 5]
        for instance in off_grid:
            instance.delete()
        counts.append(sum(instance.size() for instance in placed) - sum(instance.size() for instance in off_grid))
        return left

    for width, length in strips:
        size_x, size_y = (length, width) if along_x else (width, length)
        free = fill_pass(free, size_x, size_y, len(counts))

    # Tiles still under 50% get squares, in their free area taken afresh; the fill shapes do
    # not overlap, so they are counted unmerged
    placed = kdb.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
    placed.merged_semantics = False
    filled_areas = placed.rasterize(box.p1, kdb.Vector(um(tile), um(tile)), columns, rows)
    low = kdb.Region()
    for row in range(rows):
        for column in range(columns):
            if drawn_areas[row][column] + filled_areas[row][column] < 0.50 * um(tile) * um(tile):
                x = box.left + column * um(tile)
                y = box.bottom + row * um(tile)
                low.insert(kdb.Box(x, y, x + um(tile), y + um(tile)))
    low = low.merged() & frame
    if not low.is_empty():
        around = low.sized(um(1.0))
        rest = low - (drawn & around).sized(um(spacing)) - (placed & around).sized(um(spacing)) \
            - shapes(layer, 23) - keep_out
        for length, width in crossing:
            size_x, size_y = (width, length) if along_x else (length, width)
            rest = fill_pass(rest, size_x, size_y, len(counts))

        # The rest is a mesh of narrow channels between routes, and one pattern for each mesh
        # misses most of those just over 1 um wide. Each piece that a square fits in is filled
        # again on a pattern of its own, and a new square that ends up closer than the spacing to
        # another fill shape, across a neck between two pieces, is taken out again.
        pieces = rest.sized(-um(0.5)).sized(um(0.5))
        size_x, size_y = crossing[0]
        fill_pass(pieces, size_x, size_y, len(counts))
        cell = layout.cell(f"FILL_{name.upper()}_{len(counts) - 1}")
        everything = kdb.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
        close = everything.space_check(um(spacing)).polygons().sized(1)
        squares = kdb.Region([parent.child_inst().bbox() for parent in cell.each_parent_inst()])
        squares.merged_semantics = False
        too_close = {polygon.bbox() for polygon in squares.interacting(close).each()}
        removed = 0
        for parent in list(cell.each_parent_inst()):
            instance = parent.child_inst()
            if instance.bbox() in too_close:
                instance.delete()
                removed += 1
        counts[-1] -= removed
    print(f"{name}: {sparse.area() * dbu * dbu / 1e6:.3f} mm2 of sparse tiles, fill strips {counts}")

layout.write(output)
