# Activ and GatPoly fill of the sealed layout, outside every cell (KLayout batch mode)
#
# klayout -b -r flow/fill_activ.py -rd input=... -rd output=...
# The kit's own Activ and GatPoly fill works on the flat chip and takes far too long at this size.
# Here the keep-out is the outline of every cell grown by 2 um, which covers the fill rules'
# distances to Activ, GatPoly, Cont, NWell and TRANS, because no device shape lies outside a
# cell. The frame is the inside of the seal ring. The gap between the core and the pads takes
# GatPoly strips, and every other free place takes Activ squares.

import sys
import klayout.db as kdb

margin = 2.0
core_gap = 35.0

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
core = kdb.Region()
for instance in top.each_inst():
    name = instance.cell.name
    # Vias and the seal ring hold no device layers
    if name == "sealring" or name.startswith("VIA_"):
        continue
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13_") or (name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))):
        core.insert(instance.bbox())
cells.merge()
free = frame - cells.sized(um(margin))

# The ring between the core's cells and the pads
core_box = core.bbox()
ring = kdb.Region(core_box.enlarged(um(core_gap), um(core_gap))) - kdb.Region(core_box)
poly_area = free & ring
activ_area = free - ring.sized(um(1.5))


def fill_cell(name, layer, datatype, width, height, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(kdb.Box(0, 0, um(width), um(height)))
    return cell, kdb.Box(0, 0, um(pitch_x), um(pitch_y))


# Activ squares of 3.4 um, 1 um apart (AFil.b); GatPoly strips of 5 x 1.4 um, 1 um apart
activ_cell, activ_box = fill_cell("FILL_ACTIV", 1, 22, 3.4, 3.4, 4.4, 4.4)
poly_cell, poly_box = fill_cell("FILL_GATPOLY", 5, 22, 5.0, 1.4, 6.0, 2.4)
top.fill_region(activ_area, activ_cell.cell_index(), activ_box, kdb.Point(0, 0))
top.fill_region(poly_area, poly_cell.cell_index(), poly_box, kdb.Point(0, 0))

counts = {}
for instance in top.each_inst():
    if instance.cell.name in ("FILL_ACTIV", "FILL_GATPOLY"):
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
print(f"free area {free.area() * dbu * dbu / 1e6:.3f} mm2, fill tiles {counts}")

layout.write(output)
