# Final database, DEF and netlist, then extracted timing of the routed design

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/supplies.tcl

check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS)/final_antennas.rpt]
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt
set wiring [check_wiring]
set markers [expr {[file size $::env(REPORTS)/final_drc.rpt] > 0}]
puts "antenna violations $antennas, wiring faults $wiring, router markers $markers"

# The database and DEF are written ahead of extraction, which drops the router's patches
source flow/save.tcl
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} \
  [file rootname $::env(OUT_DB)].v

extract_routed [file rootname $::env(OUT_DB)] $scenes
source flow/stage_report.tcl
stage_report $::env(REPORTS)/final.txt
report_wire_length -summary >> $::env(REPORTS)/final.txt

# A routed design with faults is written for inspection, and the stage then fails
if {$antennas || $wiring || $markers} {
  error "routed design has $antennas antenna violations, $wiring wiring faults and router markers $markers"
}
