# Abstract, netlists and constraints of every mode for the hand-off

source flow/timing_views.tcl
read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/andong_uhc.lef

# Cells left out of both netlists
set physical {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}
write_verilog -remove_cells $physical $::env(VIEWS)/andong_uhc.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS)/andong_uhc_lvs.v

set ::clock_tree_built 1
foreach mode {func shift capture mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $::env(VIEWS)/andong_uhc_$mode.sdc
}
