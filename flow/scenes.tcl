# Previous stage timed at both corners, in the functional and the scan shift mode

# Views of each corner
set slow_views [list $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) {*}$::env(SRAM_LIBS_SLOW)]
set fast_views [list $::env(STD_LIB_FAST) $::env(IO_LIB_FAST) {*}$::env(SRAM_LIBS_FAST)]
foreach lib [concat $slow_views $fast_views] { read_liberty $lib }
read_db $::env(IN_DB)

# Shift mode is loaded beside the functional one because the chains cross clock domains and
# only there are those paths timed for hold, the three clocks running in phase.
set timing_modes {func shift}
foreach mode $timing_modes { read_sdc -mode $mode constraints/$mode.sdc }
define_scene func_slow -mode func -liberty $slow_views
define_scene func_fast -mode func -liberty $fast_views
define_scene shift_slow -mode shift -liberty $slow_views
define_scene shift_fast -mode shift -liberty $fast_views
set_mode func

source $::env(KIT_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Behind the tree every mode is timed with its clocks propagated
proc propagate_clocks {} {
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} { propagate_clocks }
