# Slow-corner timing of one mode on the placed design, clocks ideal with their planned latency

source flow/timing_views.tcl
read_db $::env(IN_DB)
read_sdc constraints/$::env(MODE).sdc
source flow/clock_estimate.tcl
source flow/rc.tcl
set_rc
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE)"

# Setup and hold by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay max -to $clock]
  set holds [find_timing_paths -path_delay min -to $clock]
  set worst none
  set hold none
  if {[llength $ends]} { set worst [format %.3f [get_property [lindex $ends 0] slack]] }
  if {[llength $holds]} { set hold [format %.3f [get_property [lindex $holds 0] slack]] }
  puts $report [format "clock %-9s period %7.3f worst_setup %8s worst_hold %8s" $name \
    [get_property $clock period] $worst $hold]
}
puts $report [format "worst_setup %.3f worst_hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $report [format "total_negative_setup %.3f total_negative_hold %.3f" [sta::total_negative_slack -max] \
  [sta::total_negative_slack -min]]

# Port paths against their budgets
foreach {label ports} {
  ulpi_in {ulpi_data[*] ulpi_dir ulpi_nxt}
  host_in {hb_addr[*] hb_cs_n hb_we_n hb_be_n[*] hb_data[*]}
  jtag_in {tms tdi}
} {
  set paths [find_timing_paths -path_delay max -from [get_ports $ports] -group_path_count 1]
  set slack none
  if {[llength $paths]} { set slack [format %.3f [get_property [lindex $paths 0] slack]] }
  puts $report "ports $label worst_setup $slack"
}
foreach {label ports} {
  ulpi_out {ulpi_data[*] ulpi_stp}
  host_out {hb_data[*] hb_ready hb_irq_n}
  jtag_out {tdo}
} {
  set paths [find_timing_paths -path_delay max -to [get_ports $ports] -group_path_count 1]
  set slack none
  if {[llength $paths]} { set slack [format %.3f [get_property [lindex $paths 0] slack]] }
  puts $report "ports $label worst_setup $slack"
}

close $report

# Paths in full
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT)
report_checks -path_delay max -through [get_ports {ulpi_data[*] ulpi_stp ulpi_dir ulpi_nxt}] -group_path_count 3 -digits 3 >> $::env(REPORT)
check_setup -verbose >> $::env(REPORT)
