# Activ and GatPoly fill of the sealed layout, outside every cell (KLayout batch mode)
#
# klayout -b -r flow/fill_activ.py -rd input=... -rd output=...
# The kit's own Activ and GatPoly fill works on the flat chip and takes far too long at this size.
# Here the keep-out is the outline of every cell grown by 2 um, which covers the fill rules'
# distances to Activ, GatPoly, Cont, NWell and TRANS, because no device shape lies outside a
# cell. The frame is the inside of the seal ring.

import sys
import klayout.db as kdb

margin = 2.0

layout = kdb.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Frame and keep-out
seal_layer = layout.find_layer(39, 0)
if seal_layer is None:
    print("ERROR: no seal ring (EdgeSeal 39/0) in the layout")
    sys.exit(1)
frame = kdb.Region(top.begin_shapes_rec(seal_layer)).merged().holes().sized(-um(margin))
cells = kdb.Region()
for instance in top.each_inst():
    name = instance.cell.name
    # Vias and the seal ring hold no device layers
    if name == "sealring" or name.startswith("VIA_"):
        continue
    cells.insert(instance.bbox())
cells.merge()
free = frame - cells.sized(um(margin))

# Activ and GatPoly share the free area in blocks of 50 um, five in nine for Activ and the rest
# for GatPoly, with 1.5 um between blocks of different kinds. The cells bring about 32% of Activ
# and 11% of GatPoly against the 35% and 15% asked for, and the free area is about 1 mm2, so
# both patterns are about as dense as their spacing rules allow.
block = um(50.0)
box = frame.bbox()
activ_blocks = kdb.Region()
for column in range((box.width() + block - 1) // block):
    for row in range((box.height() + block - 1) // block):
        if (column + 2 * row) % 9 < 5:
            x = box.left + column * block
            y = box.bottom + row * block
            activ_blocks.insert(kdb.Box(x, y, x + block, y + block))
activ_blocks.merge()
activ_area = free & activ_blocks.sized(-um(0.75))
poly_area = free - activ_blocks.sized(um(0.75))


def fill_cell(name, layer, datatype, width, height, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(kdb.Box(0, 0, um(width), um(height)))
    return cell, kdb.Box(0, 0, um(pitch_x), um(pitch_y))


# Activ squares of 4 um, 1 um apart (AFil.b); GatPoly squares of 4.2 um, 0.8 um apart (GFil.c)
activ_cell, activ_box = fill_cell("FILL_ACTIV", 1, 22, 4.0, 4.0, 5.0, 5.0)
poly_cell, poly_box = fill_cell("FILL_GATPOLY", 5, 22, 4.2, 4.2, 5.0, 5.0)
top.fill_region(activ_area, activ_cell.cell_index(), activ_box, None)
top.fill_region(poly_area, poly_cell.cell_index(), poly_box, None)

counts = {}
for instance in top.each_inst():
    if instance.cell.name in ("FILL_ACTIV", "FILL_GATPOLY"):
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
print(f"free area {free.area() * dbu * dbu / 1e6:.3f} mm2, fill tiles {counts}")

layout.write(output)
