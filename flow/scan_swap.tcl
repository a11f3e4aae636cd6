# Scan flops in place of plain ones, before the power grid

source flow/open.tcl

# The scan insertion crashes on this kit once the grid is built, so it runs here.
if {[file exists flow/scan_replace.tcl]} {
  source flow/scan_replace.tcl
} else {
  puts "SKIPPED: flow/scan_replace.tcl is missing, flops stay without scan"
  set skip [open $::env(SKIP_MARK) w]
  puts $skip "scan_replace"
  close $skip
}

source flow/save.tcl
