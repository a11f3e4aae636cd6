# Scan chains stitched by placement, then legal places for the new cells

source flow/open.tcl

if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  puts "SKIPPED: flow/scan_stitch.tcl is missing, no scan chains"
  set skip [open $::env(SKIP_MARK) w]
  puts $skip "scan_stitch"
  close $skip
}
detailed_placement
source flow/supplies.tcl

source flow/save.tcl
