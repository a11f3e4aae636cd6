# Power of the final netlist on a simulated activity, split into the core rail and the pads
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source flow/rc.tcl
  set_cut_rc
  set_corner_rc typ
  estimate_parasitics -placement
  puts "note: wires estimated from placement, no SPEF given"
}
read_vcd -scope $::env(SCOPE) $::env(VCD)

sta::redirect_string_begin
report_activity_annotation
report_power
set report [sta::redirect_string_end]
puts $report

# Groups in watts: internal, switching, leakage, total
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group - - - total]} {
    set power($group) $total
  }
  if {[regexp {^vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  }
}
if {![info exists power(Total)] || ![info exists annotated]} {
  puts "FAIL: no power report"
  exit 1
}
set pad [expr {[info exists power(Pad)] ? $power(Pad) : 0.0}]
set out [open $::env(OUT) w]
puts $out [format "core_mw %.4f\npad_mw %.4f\ntotal_mw %.4f\nannotated_pins %d" \
  [expr {1000.0 * ($power(Total) - $pad)}] [expr {1000.0 * $pad}] [expr {1000.0 * $power(Total)}] $annotated]
close $out
