# Constraint checks of one mode on a placed database: names that match nothing, exceptions that
# match no path, unconstrained endpoints and untimed ports

source flow/timing_views.tcl
read_db $::env(IN_DB)
source flow/rc.tcl
set_rc

# Queries that find nothing are noted while the constraints are read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command found_by_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [found_by_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}

# Path exceptions are noted with their arguments
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command excepted_by_$command
  proc $command {args} [string map [list COMMAND $command] {
    set site [info frame -1]
    set place "$::env(MODE).sdc"
    if {[dict exists $site file]} { set place "[file tail [dict get $site file]]:[dict get $site line]" }
    set place "$place [dict get $site cmd]"
    lappend ::exceptions [list COMMAND $place $args]
    excepted_by_COMMAND {*}$args
  }]
}

read_sdc constraints/$::env(MODE).sdc
estimate_parasitics -placement

set report [open $::env(REPORT) w]
foreach query $unmatched { puts $report "unmatched_name $query" }

# An exception matches when some path runs between its end points, timed or not
foreach exception $exceptions {
  lassign $exception command place words
  set ends {}
  foreach option {-from -to -through} {
    set at [lsearch -exact $words $option]
    if {$at >= 0} { lappend ends $option [lindex $words $at+1] }
  }
  set count 0
  set named 1
  foreach {option objects} $ends {
    if {![llength $objects]} { set named 0 }
  }
  foreach side {max min} {
    if {$named} { incr count [llength [find_timing_paths {*}$ends -path_delay $side -unconstrained]] }
  }
  puts $report "[expr {$count ? "matched" : "unmatched"}] $place"
}

# Endpoints and ports that nothing times. Ports under a set_max_delay are bounded instead.
set bounded {}
foreach exception $exceptions {
  lassign $exception command place words
  if {$command ne "set_max_delay"} continue
  foreach option {-from -to} {
    set at [lsearch -exact $words $option]
    if {$at >= 0} {
      foreach object [lindex $words $at+1] {
        if {[catch {get_full_name $object} name]} continue
        lappend bounded $name
      }
    }
  }
}
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
set kind ""
foreach line [split $setup_text "\n"] {
  if {[regexp {input ports? missing} $line]} { set kind input_delay; continue }
  if {[regexp {output ports? missing} $line]} { set kind output_delay; continue }
  if {[regexp {unconstrained endpoint} $line]} { set kind endpoint; continue }
  if {[regexp {no clock} $line]} { set kind no_clock; continue }
  if {[regexp {combinational loop} $line]} { set kind loop; continue }
  if {[regexp {^Warning} $line]} { set kind other; continue }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  if {$kind in {input_delay output_delay} && $name in $bounded} continue
  if {$kind eq "endpoint"} {
    # An endpoint that only a set_max_delay reaches is timed all the same
    set object [found_by_get_pins -quiet $name]
    if {![llength $object]} { set object [found_by_get_ports -quiet $name] }
    if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} continue
  }
  puts $report "untimed $kind $name"
}
close $report
