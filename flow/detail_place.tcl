# Detailed placement with setup repair on ideal clocks

source flow/open.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
source flow/supplies.tcl
check_placement -verbose

source flow/save.tcl
