# Floorplan and scan targets of a placed database and the flow's settings
read_db $::env(IN_DB)
set ::floorplan_check 1
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts core_utilization.tcl]
source [file join $root flow scan_util.tcl]

set block [ord::get_db_block]
set failures [expr {$utilization_failed ? 1 : 0}]
proc report {ok key message} {
  if {$ok} {
    puts "pass $key: $message"
  } else {
    puts "FAIL $key: $message"
    incr ::failures
  }
}
proc um {value} {
  ord::dbu_to_microns $value
}

# Outline: square die, pads clear of the seal ring and bond pads, 35 um for the core ring
set die [$block getDieArea]
set core [$block getCoreArea]
report [expr {[$die dx] == [$die dy]}] outline "die is square ([um [$die dx]] x [um [$die dy]] um)"
set pads {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [string match u_pad_* [$inst getName]]} {
    lappend pads $inst
  }
}
report [expr {[llength $pads] == 77}] outline "77 pads ([llength $pads])"
set outer_bad {}
set inner_bad {}
foreach pad $pads {
  set box [$pad getBBox]
  set outer [tcl::mathfunc::min [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]]
  if {[um $outer] < 140.0} {
    lappend outer_bad [$pad getName]
  }
  if {[$box xMax] > [$core xMin] - 35000 && [$box xMin] < [$core xMax] + 35000
      && [$box yMax] > [$core yMin] - 35000 && [$box yMin] < [$core yMax] + 35000} {
    lappend inner_bad [$pad getName]
  }
}
report [expr {[llength $outer_bad] == 0}] outline "pads leave 140 um for bond pads and seal ring ([llength $outer_bad] closer: [lrange $outer_bad 0 3])"
report [expr {[llength $inner_bad] == 0}] outline "pads keep 35 um from the core ([llength $inner_bad] closer: [lrange $inner_bad 0 3])"
set overlaps 0
foreach pad $pads {
  foreach other $pads {
    set a [$pad getBBox]
    set b [$other getBBox]
    if {$pad ne $other && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
report [expr {$overlaps == 0}] outline "pads do not overlap ([expr {$overlaps / 2}] pairs do)"

# Pads by side
set sides {
  north {core_clk ulpi_clk hb_clk rst_n test_mode scan_en tck tms tdi trst_n tdo}
  east {ulpi_data ulpi_dir ulpi_nxt ulpi_stp phy_rst_n port_pwr port_ovc_n}
  west {hb_addr hb_cs_n hb_we_n hb_be_n}
  south {hb_data hb_ready hb_irq_n}
}
set wrong {}
set count [dict create north 0 east 0 south 0 west 0]
foreach pad $pads {
  set name [scan_clean [$pad getName]]
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  dict incr count $side
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([nesw])} $name -> supply letter]} {
    set expected [dict get {n north e east s south w west} $letter]
  } else {
    set port [regsub {_[0-9]+$} [string range $name 6 end] {}]
    set expected ""
    dict for {candidate ports} $sides {
      if {[lsearch -exact $ports $port] >= 0} {
        set expected $candidate
      }
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
}
report [expr {[llength $wrong] == 0}] pad-sides "pads on their sides ([llength $wrong] not: [lrange $wrong 0 3])"
report [expr {$count eq {north 14 east 17 south 23 west 23}}] pad-sides "pads per side ($count; 14, 17, 23 and 23 planned)"

# Macros: R0 or MX, inside the core, clear of the west strip and of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orient {}
set outside {}
set in_strip {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[lsearch -exact {R0 MX} [$macro getOrient]] < 0} {
    lappend bad_orient "[scan_clean [$macro getName]] [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] + 20000 || [$box xMax] > [$core xMax] - 20000
      || [$box yMin] < [$core yMin] + 10000 || [$box yMax] > [$core yMax] - 10000} {
    lappend outside [scan_clean [$macro getName]]
  }
  if {[$box xMin] < [$core xMin] + 200000} {
    lappend in_strip [scan_clean [$macro getName]]
  }
}
report [expr {[llength $macros] == 13}] macros "13 macros ([llength $macros])"
report [expr {[llength $bad_orient] == 0}] macros "macros in R0 or MX ([join $bad_orient {, }])"
report [expr {[llength $outside] == 0}] macros "macros inside the core with their halos ([join $outside {, }])"
report [expr {[llength $in_strip] == 0}] macros "west strip of 200 um free of macros ([join $in_strip {, }])"

# Side by side 40 um apart, one above the other 20 um apart
set close {}
foreach macro $macros {
  set a [$macro getBBox]
  foreach other $macros {
    set b [$other getBBox]
    if {[string compare $macro $other] >= 0} {
      continue
    }
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {($gap_y < 0 && $gap_x < 40000) || ($gap_x < 0 && $gap_y < 20000) || ($gap_x < 0 && $gap_y < 0)} {
      lappend close "[scan_clean [$macro getName]] and [scan_clean [$other getName]]"
    }
  }
}
report [expr {[llength $close] == 0}] macros "macros 40 um apart side by side and 20 um one above the other ([join [lrange $close 0 2] {; }])"

# Standard cells outside the halos: 10 um on long edges, 20 um on short ones
set intruders {}
set halos [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - 20000}] [expr {[$box yMin] - 10000}] [expr {[$box xMax] + 20000}] [expr {[$box yMax] + 10000}]
}]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [scan_clean [$inst getName]]
      break
    }
  }
}
report [expr {[llength $intruders] == 0}] halos "no cell inside a macro halo ([llength $intruders] are: [lrange $intruders 0 2])"

# Routing layers of the flow's settings and of any wires
set settings {}
foreach file [glob -nocomplain [file join $root flow *.tcl]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)} $line -> range]} {
      lappend settings "[file tail $file] $range"
    }
  }
  close $handle
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set bad_settings [lsearch -all -inline -not -regexp $settings {\s(Metal[1-5])-(Metal[1-5])$}]
report [expr {[llength $settings] > 0 && [llength $bad_settings] == 0}] \
  routing-layers "signal routing on Metal1 to Metal5 in the flow ([join $settings {, }])"
set wire_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      dict incr wire_layers [[$decoder getLayer] getName]
    }
  }
}
set high [lsearch -all -inline -not -regexp [dict keys $wire_layers] {^Metal[1-5]$}]
if {[dict size $wire_layers]} {
  set used "[dict size $wire_layers] layers used[expr {[llength $high] ? ", also $high" : ""}]"
} else {
  set used "the database has no signal wires yet"
}
report [expr {[llength $high] == 0}] routing-layers "signal wires on Metal1 to Metal5 only ($used)"

# Scan chains, traced in the database from hb_data[i] to hb_data[8 + i]
# Chain pins behind a net, through buffers, delay cells and inverter pairs
proc chain_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {_(buf|dlygate|inv)} $master -> kind]} {
      set output [scan_pin_net $inst [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output [expr {$inverted ^ ($kind eq "inv")}]]
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && [string match *dllrq* $master])
              || ($pin eq "A1" && [string match *mux2* $master]) || $pin eq "c2p"} {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set lengths {}
set on_chain [dict create]
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [scan_pad_net $block "hb_data\[$chain\]" p2c]
  set length 0
  set previous ""
  set latch ""
  set tail ""
  while {1} {
    set loads {}
    set ends {}
    foreach pair [chain_loads $net] {
      lassign $pair load inverted
      if {[[$load getMTerm] getName] ni {SCD D}} {
        lappend ends $pair
      } elseif {$inverted} {
        lappend chain_faults "chain $chain reaches [scan_clean [[$load getInst] getName]] inverted"
      } else {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      set tail $ends
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_faults "chain $chain forks after $length registers"
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match *dllrq* [[$inst getMaster] getName]]} {
      set latch $inst
      set net [scan_pin_net $inst Q]
      continue
    }
    if {[dict exists $on_chain $inst]} {
      lappend chain_faults "chain $chain meets [scan_clean [$inst getName]] again"
      break
    }
    dict set on_chain $inst $chain
    set domain [scan_domain $inst]

    # The scan-in pad is timed on hb_clk, so the head must be on it too
    if {$previous eq "" && $domain ne "hb_clk"} {
      lappend chain_faults "chain $chain starts on [scan_clean [$inst getName]], a register on $domain"
    }
    if {$previous ne "" && [scan_domain $previous] ne $domain
        && ($latch eq "" || [scan_domain $latch] ne [scan_domain $previous])} {
      lappend chain_faults "chain $chain crosses from [scan_domain $previous] to $domain without a lockup latch at $length"
    }
    if {$latch ne "" && ($previous eq "" || [scan_domain $previous] eq $domain)} {
      lappend chain_faults "chain $chain has a lockup latch inside one domain at $length"
    }
    set latch ""
    set previous $inst
    incr length
    set net [scan_pin_net $inst Q]
    if {$net eq "NULL"} {
      break
    }
  }

  # The tail reaches the scan-out pad through the test-mode mux or straight
  set reached 0
  set out_pad [scan_pad_of_port $block "hb_data\[[expr {$chain + 8}]\]"]
  foreach pair $tail {
    lassign $pair end inverted
    set inst [$end getInst]
    if {$inst eq $out_pad && !$inverted} {
      set reached 1
    } elseif {[string match *mux2* [[$inst getMaster] getName]]} {
      foreach after [chain_loads [scan_pin_net $inst X] $inverted] {
        if {[[lindex $after 0] getInst] eq $out_pad && ![lindex $after 1]} {
          set reached 1
        }
      }
    }
  }
  if {!$reached} {
    lappend chain_faults "chain $chain does not reach hb_data\[[expr {$chain + 8}]\]"
  }
  if {$previous ne "" && [scan_first_stage $previous [scan_domain $previous]]} {
    lappend chain_faults "chain $chain ends on [scan_clean [$previous getName]], a synchronizer's first stage"
  }
  lappend lengths $length
}

set missed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [scan_is_register $inst]
      && [scan_domain $inst] ne "tck" && ![dict exists $on_chain $inst]} {
    incr missed
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report [expr {[llength $chain_faults] == 0}] chains "eight chains from hb_data\[7:0\] to hb_data\[15:8\] with lockup latches at each crossing ([join [lrange $chain_faults 0 3] {; }])"
report [expr {$missed == 0}] chains "every scan register on a chain ($missed not)"
report [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $longest}] chains "chain lengths within 2% ($lengths)"

puts "floorplan check: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
