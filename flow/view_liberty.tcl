# Timing view of the routed chip at one corner, in a session of its own
#
# With several corners loaded the fast view took the slow clock-to-output, so each corner is
# written alone.

set corner $::env(VIEW_CORNER)
set suffix [string toupper $corner]
foreach lib [list $::env(STD_LIB_$suffix) $::env(IO_LIB_$suffix) {*}$::env(SRAM_LIBS_$suffix)] {
  read_liberty $lib
}
read_db $::env(IN_DB)

# The model would count the board's driving cell into every arc, so the constraints are read
# without it
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics of the same corner
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name andong_uhc_$corner $::env(VIEW)
