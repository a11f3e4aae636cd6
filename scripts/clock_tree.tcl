# Clock trees of one mode at one corner, on a routed database with the parasitics of sign-off
set corner $::env(CORNER)

proc fail {reason} {
  puts "FAIL clock-tree: $::corner: $reason"
  exit 1
}

# Inputs
foreach file [list $::env(IN_DB) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[catch {read_db $::env(IN_DB)} message]} {
  fail "$::env(IN_DB) does not load ($message)"
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "$::env(SPEF) does not load ($message)"
}

# Drivers that the SPEF leaves without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set counts 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr counts
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated [string map {\\ {}} $pin] 1
  } elseif {[string trim $line] ne ""} {
    fail "report_parasitic_annotation line not understood: $line"
  }
}
if {$counts != 2} {
  fail "report_parasitic_annotation gave no driver counts"
}

set block [ord::get_db_block]
proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Kind of a cell in a tree, by its Liberty view
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::kinds($name)]} {
    set cell [get_lib_cells -quiet */$name]
    if {[string match PAD* [$master getType]]} {
      set ::kinds($name) pad
    } elseif {[$master isBlock]} {
      set ::kinds($name) macro
    } elseif {$cell eq ""} {
      fail "no Liberty view of $name"
    } elseif {[get_property $cell is_clock_gate]} {
      set ::kinds($name) gate
    } elseif {[get_property $cell is_buffer]} {
      set ::kinds($name) buffer
    } elseif {[get_property $cell is_inverter]} {
      set ::kinds($name) inverter
    } elseif {[get_property $cell is_sequential]} {
      set ::kinds($name) register
    } else {
      set ::kinds($name) logic
    }
  }
  return $::kinds($name)
}

# Registers on port paths
# A register counts where a timed path from an input ends on it, or where it starts a path to an
# output with an output delay. Paths under set_max_delay are asynchronous and do not count, nor do
# the registers that the sign-off configuration lists as clocked apart for pin timing.
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_registers [get_full_name [get_property $end endpoint_clock_pin]] 1
  }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [get_property $end endpoint]
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_registers [get_full_name $pin] 1
  }
}
set apart {}
foreach pin [dict keys $port_registers] {
  set register [file dirname $pin]
  foreach pattern $::env(OFFSETS) {
    if {[string match $pattern $register]} {
      dict unset port_registers $pin
      dict set apart $pin 1
      break
    }
  }
}

# Sign-off holds port registers to 2% of the period or 300 ps of the mean arrival, whichever is
# more, and to 3% or 500 ps on a chip with macros
set share 0.02
set least_bar 0.3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set share 0.03
    set least_bar 0.5
    break
  }
}

# Latency of a sink's active edge: midway between early and late arrival, less the source edge
proc latency {pin clock mark edge_time} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name source rise_early rise_late \
        fall_early fall_late]} {
      fail "report_arrival line not understood at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $source ne $mark} continue
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early eq "---" && $late eq "---"} continue
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "report_arrival line not understood at [get_full_name $pin]: $line"
      }
      lappend found [expr {($early + $late) / 2.0 - $edge_time}]
    }
  }
  if {[llength $found] != 1} {
    fail "[get_full_name $pin]: [llength $found] active edges of $clock ($mark)"
  }
  return [lindex $found 0]
}

set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set unit [expr {$period / [$clock period]}]
  lassign [$clock waveform] rise_time fall_time

  # Tree cells and clock pins, traced from the clock's ports through every cell that the clock
  # passes in this mode
  array unset cells
  array unset reached
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$name: source [get_full_name $source] is no connected port"
    }
    lappend nets [$bterm getNet]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "COVER"} continue
      set pin [pin_of $iterm]
      if {$pin eq "" || $name ni [lmap other [get_property $pin clocks] { get_name $other }]} continue
      set kind [kind_of $inst]
      if {$kind in {register macro}} {
        if {[get_property $pin is_register_clock]} {
          set reached([get_full_name $pin]) 1
        }
        continue
      }
      if {[info exists cells([$inst getName])]} continue
      set cells([$inst getName]) $kind
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getIoType] ne "INOUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set counts [dict create buffer 0 inverter 0 gate 0 logic 0 pad 0]
  foreach inst [array names cells] {
    dict incr counts $cells($inst)
  }
  if {[dict get $counts logic] > 0} {
    fail "$name: [dict get $counts logic] cells in the tree are neither buffers, inverters nor clock gates"
  }

  # Nets below the ports must carry the SPEF's parasitics; a net that drives nothing has none
  set idle {}
  foreach net [lrange $nets [llength [get_property $clock sources]] end] {
    if {[llength [$net getITerms]] < 2} {
      lappend idle [$net getName]
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $unannotated [get_full_name [pin_of $iterm]]]} {
        fail "$name: tree net [$net getName] has no parasitics from $::env(SPEF)"
      }
    }
  }

  # Sinks: register and macro clock pins, by the edge that triggers them, and by kind: macro pins,
  # latches (the scan lockups) and flip-flops
  set sinks {}
  foreach {mark option edge_time} [list ^ -rise_clock $rise_time v -fall_clock $fall_time] {
    set edge_pins {}
    foreach pin [all_registers -edge_triggered $option $clock -clock_pins] {
      dict set edge_pins [get_full_name $pin] 1
    }
    foreach pin [all_registers $option $clock -clock_pins] {
      # A two-port macro is listed with both of its clock pins under each of its clocks
      if {$name ni [lmap other [get_property $pin clocks] { get_name $other }]} continue
      set pin_name [get_full_name $pin]
      if {[dict exists $sinks $pin_name]} {
        fail "$name: $pin_name is triggered by both edges"
      }
      if {![info exists reached($pin_name)]} {
        fail "$name: $pin_name is a sink that the trace from the ports did not reach"
      }
      if {[[[$block findInst [file dirname $pin_name]] getMaster] isBlock]} {
        set kind macro
      } elseif {[dict exists $edge_pins $pin_name]} {
        set kind flop
      } else {
        set kind latch
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      dict set sinks $pin_name [list [latency $pin $name $mark [expr {$edge_time * $unit}]] $kind $slew]
    }
  }
  if {[dict size $sinks] == 0} {
    fail "$name has no sinks"
  }
  if {[dict size $sinks] != [array size reached]} {
    fail "$name: the trace reached [array size reached] clock pins, of which [dict size $sinks] are sinks"
  }

  # Insertion delay and slew over all sinks; the mean over the registers, macro pins aside, as
  # sign-off takes it; the earliest and latest flip-flop, which register-to-register paths see
  set least {}
  set most {}
  set worst_slew {}
  set register_times {}
  set flop_least {}
  set flop_most {}
  set flops 0
  dict for {pin values} $sinks {
    lassign $values time kind slew
    if {$least eq "" || $time < [lindex $least 0]} { set least [list $time $pin] }
    if {$most eq "" || $time > [lindex $most 0]} { set most [list $time $pin] }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $pin] }
    if {$kind ne "macro"} { lappend register_times $time }
    if {$kind eq "flop"} {
      incr flops
      if {$flop_least eq "" || $time < [lindex $flop_least 0]} { set flop_least [list $time $pin] }
      if {$flop_most eq "" || $time > [lindex $flop_most 0]} { set flop_most [list $time $pin] }
    }
  }
  if {![llength $register_times]} {
    fail "$name has no register sinks"
  }
  if {!$flops} {
    fail "$name has no flip-flop sinks"
  }
  set latches [expr {[llength $register_times] - $flops}]
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

  # Port registers against that mean
  set ports 0
  set port_worst {}
  set listed 0
  dict for {pin values} $sinks {
    if {[dict exists $apart $pin]} { incr listed }
    if {![dict exists $port_registers $pin] || [lindex $values 1] eq "macro"} continue
    incr ports
    set off [expr {abs([lindex $values 0] - $mean)}]
    if {$port_worst eq "" || $off > [lindex $port_worst 0]} { set port_worst [list $off $pin] }
  }
  set bar [expr {max($share * $period, $least_bar)}]

  puts [format "clock-tree: %s %s: %d sinks (%d macro pins), %d buffers, %d inverters, %d clock gates" $corner $name \
    [dict size $sinks] [expr {[dict size $sinks] - [llength $register_times]}] [dict get $counts buffer] \
    [dict get $counts inverter] [dict get $counts gate]]
  puts [format "  insertion %.3f ns at %s, mean %.3f ns, %.3f ns at %s" {*}$least $mean {*}$most]
  puts [format "  %d flip-flops and %d latches, flip-flops from %.3f ns at %s to %.3f ns at %s" $flops $latches \
    {*}$flop_least {*}$flop_most]
  if {[llength $idle]} {
    puts "  tree nets that drive nothing: [join $idle {, }]"
  }
  puts [format "  slew %.1f ps at %s" [expr {1000 * [lindex $worst_slew 0]}] [lindex $worst_slew 1]]
  set aside [expr {$listed ? ", $listed more listed as clocked apart" : ""}]
  if {$ports} {
    puts [format "  %d port registers%s, %.3f ns from the mean at %s, limit %.3f ns" $ports $aside {*}$port_worst $bar]
  } else {
    puts "  no port registers$aside"
  }
  lappend rows [list $name $corner [format %.3f $period] [dict size $sinks] \
    [expr {[dict size $sinks] - [llength $register_times]}] [dict get $counts buffer] [dict get $counts inverter] \
    [dict get $counts gate] [format %.3f [lindex $least 0]] [format %.3f $mean] [format %.3f [lindex $most 0]] \
    [format %.3f [expr {[lindex $most 0] - [lindex $least 0]}]] $ports \
    [expr {$ports ? [format %.3f [lindex $port_worst 0]] : ""}] [format %.3f $bar] \
    [format %.1f [expr {1000 * [lindex $worst_slew 0]}]] $flops $latches [format %.3f [lindex $flop_least 0]] \
    [format %.3f [lindex $flop_most 0]] [format %.3f [expr {[lindex $flop_most 0] - [lindex $flop_least 0]}]]]
}

set out [open $::env(OUT) w]
puts $out [join {clock corner period_ns sinks macro_pins buffers inverters clock_gates least_ns mean_ns most_ns skew_ns
  port_registers port_skew_ns port_limit_ns slew_ps flops latches flop_least_ns flop_most_ns flop_skew_ns} ,]
foreach row $rows {
  puts $out [join $row ,]
}
close $out
