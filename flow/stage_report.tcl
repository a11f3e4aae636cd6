# Timing summary of a stage in every scene, with the port paths against their budgets

proc worst_slack_of {delay scene args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return none }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

proc total_negative_of {delay scene} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  format %.3f $total
}

proc stage_report {path} {
  set report [open $path w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $report [format "%-10s setup %8s tns %10s hold %8s tns %10s" $scene \
      [worst_slack_of max $scene] [total_negative_of max $scene] \
      [worst_slack_of min $scene] [total_negative_of min $scene]]
  }
  foreach {label ports} {
    ulpi_in {ulpi_data[*] ulpi_dir ulpi_nxt}
    host_in {hb_addr[*] hb_cs_n hb_we_n hb_be_n[*] hb_data[*]}
    jtag_in {tms tdi}
  } {
    puts $report [format "ports %-8s setup %8s hold %8s" $label \
      [worst_slack_of max func_slow -from [get_ports $ports]] [worst_slack_of min func_fast -from [get_ports $ports]]]
  }
  foreach {label ports} {
    ulpi_out {ulpi_data[*] ulpi_stp}
    host_out {hb_data[*] hb_ready hb_irq_n}
    jtag_out {tdo}
  } {
    puts $report [format "ports %-8s setup %8s hold %8s" $label \
      [worst_slack_of max func_slow -to [get_ports $ports]] [worst_slack_of min func_fast -to [get_ports $ports]]]
  }
  set cells 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_fill* [$master getName]]} continue
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $cell_area}] }
  }
  puts $report [format "cells %d cell_area_um2 %.0f hold_buffer_area_um2 %.0f" $cells $area $hold_area]
  close $report

  report_checks -path_delay max -scenes func_slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $path
  report_checks -path_delay min -scenes func_fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $path
  report_checks -path_delay min -scenes shift_fast -group_path_count 3 -digits 3 >> $path
  report_checks -path_delay max -scenes func_slow -to [get_ports {ulpi_data[*] ulpi_stp}] \
    -format full_clock_expanded -digits 3 >> $path
  report_clock_skew -setup -digits 3 >> $path
}
