# uhc_core for the release proof: gatesyn tools/release_synth.tcl OUT (RELEASE_STEP text, registers or gates)

set out [lindex $argv 0]
set step $::env(RELEASE_STEP)

read_liberty $::env(STD_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) { read_liberty $lib }

# The gates keep every register bit that the first run lists, also those that nothing reads,
# because the proof pairs each one with the release's register of the same name
if {$step eq "gates"} {
  set_register_policy -also $::env(RELEASE_KEEP) keep
} else {
  set_register_policy keep
}
set_keep_registers
set_thread_count $::env(THREADS)

# Array elements are named as gatesyn ref --names verilog names them. Values that the language
# leaves open, such as a read past the end of an array, are fixed by the same rules in both
# releases, because a proof register for register also tries states that are never reached.
read_rtl -top uhc_core -arrays words -undefined fixed {*}$::env(RTL_FILES)
link_design
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# The gates stop before mapping, since the kit's flip-flops hold a register that resets to 1 as
# its complement, which a proof register for register does not follow
switch $step {
  text { write_elaborated_rtl $out }
  registers { synthesize -effort low -removed $out }
  gates { synthesize -effort low -dump expand=$out -stop_after expand }
  default { error "unknown step $step" }
}
