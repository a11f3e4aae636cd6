# Previous stage timed at both corners, in the functional and the scan shift mode

# Views of each corner
set slow_views [list $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) {*}$::env(SRAM_LIBS_SLOW)]
set fast_views [list $::env(STD_LIB_FAST) $::env(IO_LIB_FAST) {*}$::env(SRAM_LIBS_FAST)]
set typ_views [list $::env(STD_LIB_TYP) $::env(IO_LIB_TYP) {*}$::env(SRAM_LIBS_TYP)]
foreach lib [concat $slow_views $typ_views $fast_views] { read_liberty $lib }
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
set scenes {func_slow func_fast shift_slow shift_fast}

source flow/rc.tcl
set_rc $scenes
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

# Electrical repair of every net
# Every mode holds scan_en and test_mode by case analysis, and repair leaves nets under case
# analysis alone, so their buffer trees kept slews over the limit. The case analysis is lifted
# for the repair and the constraints are read again after it. The margins cover the extraction
# at the slow corner's RC, which reads slower than the estimates.
proc repair_all_nets {} {
  foreach mode $::timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design -slew_margin 20 -cap_margin 10
  foreach mode $::timing_modes { read_sdc -mode $mode constraints/$mode.sdc }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { propagate_clocks }
}

# Weak drivers on long nets
# The layout tool's load checks passed a buf_1 driving 0.49 pF over 300 um between the two sides
# of a bank, where sign-off's timer read a 3.5 ns slew, and flops a little over their 0.3 pF.
# Every buffer or inverter of size 1 or 2 and every flop of size 1 whose net spans more than
# 200 um (half perimeter) takes the next larger cell. Clock nets are left to the tree.
proc strengthen_long_drivers {} {
  set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4
    sg13g2_inv_2 sg13g2_inv_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $larger $master]} continue
    if {[$inst isFixed] || [$inst isDoNotTouch]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set xs {}
      set ys {}
      foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} { lassign [[$term getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > [ord::microns_to_dbu 200.0]} {
        replace_cell [get_cells [$inst getName]] [dict get $larger $master]
        incr resized
        break
      }
    }
  }
  puts "weak drivers on long nets resized: $resized"
}
