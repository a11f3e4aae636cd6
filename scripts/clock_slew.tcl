# Slew at every pin of every clock tree against the constraints' clock-path limit,
# for one corner and one mode of the final layout
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The limits are taken as the constraints set them, whatever their form
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -glob $args -*]
    lappend ::limits [list [lindex $words 0] [lmap clock [lindex $words 1] {get_name $clock}]]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(SDC)
set label "$::env(CORNER) $::env(MODE)"
if {[llength $limits] == 0} {
  puts "N/A clock-slew: $label: the constraints set no clock-path slew limit"
  exit 0
}
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} {
  puts "FAIL: $::env(SPEF) is missing"
  exit 1
}
read_spef $::env(SPEF)

# Pins of a clock tree, from the clock pad's output through buffers,
# inverters, gates and muxes to the clock pins of registers and macros
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [info exists ::seen($iterm)]} {
      continue
    }
    set ::seen($iterm) 1
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "COVER"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock] || [[$inst getMaster] isBlock]} {
      lappend pins $pin
      continue
    }
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    # The pad's own pin takes the board's edge, which the constraints set
    if {![string match PAD* [$master getType]]} {
      lappend pins $pin
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getIoType] ne "INOUT" && [$output getNet] ne "NULL"} {
        lappend pins [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
        lappend pins {*}[tree_pins [$output getNet]]
      }
    }
  }
  return $pins
}

set block [ord::get_db_block]
set failures 0
foreach limit $limits {
  lassign $limit value clocks
  foreach clock $clocks {
    array unset ::seen
    set pins {}
    foreach source [get_property [get_clocks $clock] sources] {
      set bterm [$block findBTerm [get_name $source]]
      if {$bterm ne "NULL"} {
        lappend pins {*}[tree_pins [$bterm getNet]]
      } else {
        set iterm [$block findITerm [get_full_name $source]]
        lappend pins $source {*}[tree_pins [$iterm getNet]]
      }
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set overs {}
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $value} {
        incr over
        lappend overs [list [get_full_name $pin] $slew]
      }
    }
    if {[llength $pins] == 0} {
      puts "FAIL clock-slew: $label $clock: no tree pins found"
      incr failures
    } elseif {$over > 0} {
      puts [format "FAIL clock-slew: %s %s: %d of %d pins over %.3f ns, worst %.3f ns at %s" \
        $label $clock $over [llength $pins] $value $worst $worst_pin]
      foreach item [lrange [lsort -real -decreasing -index 1 $overs] 0 4] {
        puts [format "  %.3f ns at %s" [lindex $item 1] [lindex $item 0]]
      }
      incr failures
    } else {
      puts [format "pass clock-slew: %s %s: %d pins, worst %.3f ns at %s, limit %.3f ns" \
        $label $clock [llength $pins] $worst $worst_pin $value]
    }
  }
}
exit [expr {$failures > 0}]
