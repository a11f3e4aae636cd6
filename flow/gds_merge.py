# Stream the routed DEF and merge the cells' own layouts into one GDS (KLayout batch mode)
#
# klayout -b -r flow/gds_merge.py -rd lyt=... -rd layer_map=... -rd lefs="..." \
#   -rd def_file=... -rd gds_files="..." -rd top=andong_uhc -rd output=...
# The LEF files are named by absolute path, because a technology file finds its LEFs relative to
# the DEF's folder and a DEF streamed from elsewhere would lose its vias with a warning only.

import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    print(f"ERROR: the DEF has no cell {top}")
    sys.exit(1)

# The cells streamed from LEF are emptied and take the kit's layouts instead; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(design)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"note: cell {cell.name} is empty in the SRAM's own layout")
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {top}")
        errors += 1

merged.write(output)
print(f"wrote {output}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
