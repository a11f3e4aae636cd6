# Previous stage with slow-corner timing
source flow/timing_views.tcl
read_db $::env(IN_DB)
read_sdc constraints/func.sdc
source flow/clock_estimate.tcl
source flow/rc.tcl
set_rc
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
