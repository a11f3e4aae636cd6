# Global placement and electrical repair

source flow/open.tcl

global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1
source flow/port_registers.tcl

estimate_parasitics -placement
repair_design -max_wire_length 800
report_design_area

source flow/save.tcl
