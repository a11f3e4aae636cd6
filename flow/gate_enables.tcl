# Worst clock gate enables of one mode at the slow corner, with each gate's clock lead on its flops

source flow/timing_views.tcl
read_db $::env(IN_DB)
read_sdc constraints/$::env(MODE).sdc
set tree_built $::env(TREE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  source flow/clock_estimate.tcl
}
source flow/rc.tcl
set_rc
estimate_parasitics -placement

# Clock latency at a timing end, read from the capture side of its worst path
proc capture_latency {pin} {
  with_output_to_variable text [list report_checks -to $pin -format full -digits 3]
  set delays [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  if {[llength $delays] < 4} { return "" }
  return [lindex $delays 3]
}

set rows {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set paths [find_timing_paths -path_delay max -to $enable]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  set gate_latency [capture_latency $enable]

  # Mean latency of up to eight flops behind the gate
  set sinks 0
  set sink_latencies {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] -flat] {
    if {![get_property $pin is_register_clock]} continue
    incr sinks
    if {[llength $sink_latencies] >= 8} continue
    # A flop's D, or an SRAM's address pin on the clock's side
    set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"]
    if {![llength $data]} {
      set side [string index [get_property $pin lib_pin_name] 0]
      set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == ${side}_ADDR\[0\]"]
    }
    if {![llength $data]} continue
    set latency [capture_latency $data]
    if {$latency ne ""} { lappend sink_latencies $latency }
  }
  set lead none
  if {$gate_latency ne "" && [llength $sink_latencies]} {
    set lead [format %.3f [expr {[tcl::mathop::+ {*}$sink_latencies] / [llength $sink_latencies] - $gate_latency}]]
  }
  lappend rows [list [get_property $path slack] [get_full_name $gate] $sinks $lead \
    [get_full_name [get_property $path startpoint]]]
}
if {![llength $rows]} { error "no clock gate enable is timed in mode $::env(MODE)" }

set report [open $::env(REPORT) w]
puts $report [format "mode %s tree %s gates %d" $::env(MODE) [expr {$tree_built ? "built" : "planned"}] [llength $rows]]
puts $report [format "%8s %6s %8s  %-60s %s" slack sinks lead gate start]
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  lassign $row slack gate sinks lead start
  puts $report [format "%8.3f %6d %8s  %-60s %s" $slack $sinks $lead $gate $start]
}
close $report
