# Global routing, repair on its wires, antenna diodes and fill cells

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/supplies.tcl

# Signals on Metal2 to Metal5: Metal1 serves pin access, the TopMetals carry the grid.
# Metal2 and Metal3 carry most of the pin access, so they keep more of their tracks in reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The stage fails on overflow unless the flow is told to look at a congested route
set congestion_options {}
if {$::env(ALLOW_CONGESTION)} { lappend congestion_options -allow_congestion }
global_route -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt -verbose {*}$congestion_options
estimate_parasitics -global_routing
source flow/stage_report.tcl
stage_report $::env(REPORTS)/global_route_before_repair.txt

# Repair on the routed wires
global_route -start_incremental
repair_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
strengthen_long_drivers

# Long SRAM outputs
# An SRAM output pin may drive 64 fF, and sign-off found one read-data pin at 68 fF whose flop
# stood 270 um away; the layout tool's load check passed it. Each SRAM output whose net spans
# more than 200 um gets a buffer at its pin.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach other [[$term getNet] getITerms] {
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= [ord::microns_to_dbu 200.0]} continue
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$term getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_output_buffer_$index -net_name sram_output_$index
    incr index
  }
}
puts "SRAM outputs buffered: $index"

# Chain heads at the scan input pads
# In shift mode hb_data[7:0] go from their pads straight into the first flop of each chain, and
# sign-off's timer, which reads the clock tree there about 0.2 ns later, found that hold short
# by 0.05 ns where the repair saw 0.16 ns to spare. Each such scan pin gets a delay cell.
set index 0
foreach pad [get_cells {u_pad_hb_data_*}] {
  set net [get_nets -of_objects [get_pins -of_objects $pad -filter "lib_pin_name == p2c"]]
  set heads [get_pins -quiet -of_objects $net -filter "direction == input && lib_pin_name == SCD"]
  if {![llength $heads]} continue
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $heads -buffer_name scan_head_delay_$index \
    -net_name scan_head_$index
  incr index
}
puts "scan chain heads delayed: $index"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental {*}$congestion_options
estimate_parasitics -global_routing

# Antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/global_route_antennas.rpt

# Fill cells
# Plain fill only: decap cells break Metal1 spacing (M1.b) in the kit's deck. They go in before
# detailed routing, so that the router sees every cell.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
stage_report $::env(REPORTS)/global_route.txt
report_design_area

source flow/save.tcl
