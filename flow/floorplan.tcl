# Floorplan: die, core rows, pad ring and routing tracks

# Views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
source flow/timing_views.tcl
read_verilog $::env(NETLIST)
link_design andong_uhc
read_sdc constraints/func.sdc

# Die and core
# A side of the die is the core plus 35 um to the pads, 180 um of pad, a 70 um bond pad and
# 70 um of seal ring, on both ends: 2010 + 2 * 355 = 2720 um for the core of the plan.
set seal_ring 70
set bond_pad 70
set pad_depth 180
set pad_gap 35
set core_side $::env(CORE_SIDE)
set margin [expr {$seal_ring + $bond_pad + $pad_depth + $pad_gap}]
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

# Supplies and pad ring
source flow/supplies.tcl
source flow/pad_ring.tcl
global_connect

# Routing tracks
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um along the rows) rather
# than the layers' own pitches, which the router otherwise fights at every pin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/save.tcl
