# Synthesis of andong_uhc (gatesyn tools/synth.tcl OUT_DIR, kit paths from the environment)

set out_dir [lindex $argv 0]
file mkdir $out_dir
set top andong_uhc
if {[info exists ::env(SYNTH_TOP)]} { set top $::env(SYNTH_TOP) }

# RTL as make lists it, else in the order of design.json, else the package first
set rtl_files {}
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} elseif {[file exists design.json]} {
  set text [read [open design.json]]
  if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    set rtl_files [regexp -all -inline {[^",\s]+} $listed]
  }
}
if {![llength $rtl_files]} {
  set rtl_files [list rtl/uhc_pkg.sv]
  foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/uhc_pkg.sv"} { lappend rtl_files $file }
  }
}

# Libraries: slow standard cells first, since the first sets the units
read_liberty $::env(STD_LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)

# Pad cells never serve as buffers, and the flow's barred cells stay barred
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

# Bits of unpacked arrays are counted over the whole array, as the sign-off reading of the RTL
# names them, so that the register-level proof pairs them by name
read_rtl -top $top -arrays bits {*}$rtl_files
read_sdc $::env(SYNTH_SDC)

# Every pad stays, with or without a reader, and so do the instantiated clock gates, the
# always-enabled ones too
set pads [get_cells -quiet u_pad_*]
if {[llength $pads]} { set_dont_touch $pads }
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# The reset bypass multiplexers stay single cells, so that no extra term carries rst_n past them
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]
if {![llength $bypasses]} { error "no reset bypass multiplexer found" }
set_dont_touch $bypasses

# Stage netlists guide the equivalence checker and leave the netlist as it is
if {[info exists ::env(SYNTH_STAGES)]} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort $::env(SYNTH_EFFORT)
}

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
