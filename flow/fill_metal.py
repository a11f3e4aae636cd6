# Metal1 to Metal5 fill in the sparse tiles of the layout (KLayout batch mode)
#
# klayout -b -r flow/fill_metal.py -rd input=... -rd output=...
# The kit's metal fill keeps 1.5 to 2 um from every shape and uses 1 um squares, so in rows of
# fill cells and between routes it left 800 um windows under the 25% that the density rules ask
# for (MnFil.h). Here each 100 um tile whose metal stays under 45% gets 2 um squares 1 um apart,
# kept 0.5 um from drawn metal (MFil.c asks for 0.42). Tiles that are full enough get nothing,
# so no layer nears its 60% global limit.

import sys
import klayout.db as kdb

tile = 100.0
target = 0.45
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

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

for name, layer in layers.items():
    drawn = shapes(layer, 0)
    filled = shapes(layer, 22)
    metal = drawn + filled
    metal.merged_semantics = False
    areas = metal.rasterize(box.p1, kdb.Vector(um(tile), um(tile)), columns, rows)
    sparse = kdb.Region()
    for row in range(rows):
        for column in range(columns):
            if areas[row][column] < target * um(tile) * um(tile):
                x = box.left + column * um(tile)
                y = box.bottom + row * um(tile)
                sparse.insert(kdb.Box(x, y, x + um(tile), y + um(tile)))
    sparse = sparse.merged() & frame
    near = kdb.Region(sparse.bbox()) if not sparse.is_empty() else kdb.Region()
    free = sparse - (drawn & near).sized(um(0.5)) - (filled & near).sized(um(0.5)) \
        - shapes(layer, 23) - keep_out

    cell = layout.create_cell(f"FILL_{name.upper()}")
    cell.shapes(layout.layer(layer, 22)).insert(kdb.Box(0, 0, um(2.0), um(2.0)))
    top.fill_region(free, cell.cell_index(), kdb.Box(0, 0, um(3.0), um(3.0)), None)
    squares = sum(instance.size() for instance in top.each_inst() if instance.cell.name == cell.name)
    print(f"{name}: {sparse.area() * dbu * dbu / 1e6:.3f} mm2 of sparse tiles, {squares} fill squares")

layout.write(output)
