# Power of a placed database with its clock tree on the workload's activity, typical corner
foreach name {POWER_DB SAIF} {
  if {![file exists $::env($name)]} {
    puts "FAIL power-estimate: $::env($name) is missing"
    exit 1
  }
}
read_db $::env(POWER_DB)
foreach lib [concat $::env(STD_LIB_TYP) $::env(IO_LIB_TYP) $::env(SRAM_LIBS_TYP)] {
  read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Wires from placement. set_rc would take the slow corner's capacitance scale in a session of
# one scene, so its two steps are called here with the typical one.
source flow/rc.tcl
set_cut_rc
set_corner_rc typ
estimate_parasitics -placement

if {[catch {read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)} message]} {
  puts "FAIL power-estimate: $::env(SAIF) was not read: $message"
  exit 1
}

# Pins by the source of their activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set sources {}
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    puts "FAIL power-estimate: activity line not understood: $line"
    exit 1
  }
  dict set sources $source $count
}
set pins [tcl::mathop::+ {*}[dict values $sources]]
set simulated [expr {[dict exists $sources saif] ? [dict get $sources saif] : 0}]
if {$pins == 0 || $simulated == 0} {
  puts "FAIL power-estimate: no pin took its activity from $::env(SAIF)"
  exit 1
}
set share [expr {100.0 * $simulated / $pins}]

# Groups and kinds, in watts
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups {}
set number {([-+]?[0-9.]+e[-+][0-9]+)}
set group_line "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number\\s+\[0-9.\]+%\\s*$"
set other_lines {^\s*(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+|[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%)\s*$}
foreach line [split [string trim $report \n] \n] {
  if {[regexp $group_line $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  } elseif {![regexp $other_lines $line]} {
    puts "FAIL power-estimate: report line not understood: $line"
    exit 1
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "FAIL power-estimate: the report has no $group line"
    exit 1
  }
}

# Each instance's power, for the split by unit
set scene [sta::cmd_scene]
set out [open $::env(INSTANCES) w]
puts $out "instance\tcell\tclock_net\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [[ord::get_db_block] getInsts] {
  set clock_net 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_net 1
    }
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL"} {
    puts "FAIL power-estimate: [$inst getName] is not in the timing network"
    exit 1
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $clock_net {*}[sta::instance_power $cell $scene]] \t]
}
close $out

set out [open $::env(SUMMARY) w]
puts $out [format "pins %d\nsimulated_pins %d\nsimulated_share_pct %.2f" $pins $simulated $share]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  lassign [dict get $groups $group] internal switching leakage total
  puts $out [format "%s %.6g %.6g %.6g %.6g" [string tolower $group] $internal $switching $leakage $total]
}
close $out
