# Scan chain stitching by placement, after global placement
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set domain_order {hb_clk core_clk ulpi_clk}

# Chain members with their place and domain
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || ![scan_is_register $inst]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain eq "tck"} {
    continue
  }
  if {[lsearch -exact $domain_order $domain] < 0} {
    error "scan_stitch: [$inst getName] is on $domain, which no chain takes"
  }
  set box [$inst getBBox]
  lappend members [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
set total [llength $members]
if {$total < $chain_count} {
  error "scan_stitch: only $total scan registers"
}

# Serpentine through bands of 20 um, upward or downward
proc scan_serpentine {items band up} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 2] / $band}] $item
  }
  set order {}
  set forward 1
  foreach row [lsort -integer -[expr {$up ? "increasing" : "decreasing"}] [dict keys $rows]] {
    lappend order {*}[lsort -integer -index 1 -[expr {$forward ? "increasing" : "decreasing"}] [dict get $rows $row]]
    set forward [expr {!$forward}]
  }
  return $order
}

# Heads and tails: chain i runs from hb_data[i] to hb_data[8 + i]
set heads {}
for {set i 0} {$i < $chain_count} {incr i} {
  set pad [scan_pad_of_port $block "hb_data\[$i\]"]
  lappend heads [list $i [lindex [$pad getLocation] 0]]
}
set test_mode [scan_pad_net $block test_mode p2c]

# End registers by the south pads. The scan input and output pads are
# timed on hb_clk, so each chain starts and ends on an hb_clk register
# beside its pad: from a register of another domain the scan-in path
# becomes a crossing with 9 ns of input delay, and the scan-out path a
# detour of the pad's functional output. No tail is a synchronizer's
# first stage, whose output must feed its second stage alone.
proc scan_pad_centre {block port} {
  set box [[scan_pad_of_port $block $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_nearest {members ports block} {
  set pairs {}
  foreach port $ports {
    lassign [scan_pad_centre $block $port] pad_x pad_y
    foreach item $members {
      lappend pairs [list $port $item [expr {abs([lindex $item 1] - $pad_x) + abs([lindex $item 2] - $pad_y)}]]
    }
  }
  set chosen [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair port item
    if {![dict exists $chosen $port] && ![dict exists $taken [lindex $item 0]]} {
      dict set chosen $port $item
      dict set taken [lindex $item 0] 1
    }
  }
  if {[dict size $chosen] != [llength $ports]} {
    error "scan_stitch: [llength $members] hb_clk registers for [llength $ports] chain ends"
  }
  return $chosen
}

proc scan_sync_stage {inst} {
  regexp {first_stage|\.stages\\?\[0\\?\]} [$inst getName]
}

set candidates {}
foreach item $members {
  if {[lindex $item 3] eq "hb_clk" && ![scan_first_stage [lindex $item 0] hb_clk]} {
    lappend candidates $item
  }
}
set in_ports {}
set out_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend in_ports "hb_data\[$i\]"
  lappend out_ports "hb_data\[[expr {$i + 8}]\]"
}
set chain_heads [scan_nearest $candidates $in_ports $block]
set ends [lmap item [dict values $chain_heads] {lindex $item 0}]
set chain_tails [scan_nearest [lmap item $candidates {
  if {[lsearch -exact $ends [lindex $item 0]] >= 0} continue
  set item
}] $out_ports $block]
lappend ends {*}[lmap item [dict values $chain_tails] {lindex $item 0}]
set members [lmap item $members {
  if {[lsearch -exact $ends [lindex $item 0]] >= 0} continue
  set item
}]
set body_total [llength $members]

# Vertical stripes of equal count, west to east, given to the heads in
# the same order. The hb_clk and core_clk registers run up the west half
# of the stripe and down the east half, so that both ends of a chain
# face the south pads.
set members [lsort -integer -index 1 $members]
set band [expr {20 * $dbu}]
set chains [dict create]
set stripe_index 0
foreach head [lsort -integer -index 1 $heads] {
  set chain [lindex $head 0]
  set start [expr {$stripe_index * $body_total / $chain_count}]
  incr stripe_index
  set stripe [lrange $members $start [expr {$stripe_index * $body_total / $chain_count - 1}]]
  foreach domain $domain_order {
    set group [lsearch -all -inline -index 3 -exact $stripe $domain]
    set half [expr {[llength $group] / 2}]
    set west($domain) [lrange $group 0 [expr {$half - 1}]]
    set east($domain) [lrange $group $half end]
  }

  # The ulpi_clk run turns inside the core_clk run at its north end, so
  # that every crossing on a chain has core_clk on one side. The
  # constraints bound those crossings alone, and a scan path between
  # ulpi_clk and hb_clk would be timed on edges that never align.
  set order [list [dict get $chain_heads "hb_data\[$chain\]"]]
  lappend order {*}[scan_serpentine $west(hb_clk) $band 1] {*}[scan_serpentine $east(hb_clk) $band 0]
  lappend order {*}[scan_serpentine $west(core_clk) $band 1]
  lappend order {*}[scan_serpentine $west(ulpi_clk) $band 0] {*}[scan_serpentine $east(ulpi_clk) $band 1]
  lappend order {*}[scan_serpentine $east(core_clk) $band 0]
  lappend order [dict get $chain_tails "hb_data\[[expr {$chain + 8}]\]"]

  # A lockup latch never follows the first stage of a synchronizer (sync_bit) or of a reset
  # synchronizer (sync_reset), whose output must feed its second stage alone. Such a register
  # trades places with the nearest one up its run that is neither.
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set here [lindex $order $i]
    set domain [lindex $here 3]
    if {[lindex $order [expr {$i + 1}] 3] eq $domain || ![scan_sync_stage [lindex $here 0]]} {
      continue
    }
    set j [expr {$i - 1}]
    while {$j > 0 && ([lindex $order $j 3] ne $domain || [scan_sync_stage [lindex $order $j 0]])} {
      incr j -1
    }
    if {$j == 0} {
      error "scan_stitch: no register can take the place of [[lindex $here 0] getName] before a lockup latch"
    }
    puts "scan_stitch: chain $chain, [[lindex $here 0] getName] moves up its run, away from a lockup latch"
    lset order $i [lindex $order $j]
    lset order $j $here
  }
  dict set chains $chain $order
}

# New nets and cells get names that the netlist does not hold
proc scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan_stitch: net $name exists"
  }
  return $net
}

proc scan_new_inst {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "scan_stitch: instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TEST
  return $inst
}

proc scan_q_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [scan_new_net $block "scan_q_[scan_clean [$inst getName]]"]
  }
  return [$iterm getNet]
}

# Stitch: SCD of each register from the Q before it, through a lockup
# latch where the clock domain changes. The latch is open while the
# launching clock is low, so the bit moves half a cycle after launch.
set report {}
dict for {chain order} $chains {
  set previous ""
  set lockups {}
  set source [scan_pad_net $block "hb_data\[$chain\]" p2c]
  set position 0
  foreach item $order {
    lassign $item inst x y domain
    set scd [$inst findITerm SCD]
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_[llength $lockups]"
      set latch [scan_new_inst $block sg13g2_dllrq_1 $name {*}[$launch getLocation]]
      set tie [scan_new_inst $block sg13g2_tiehi "${name}_tie" {*}[$launch getLocation]]
      [$tie findITerm L_HI] connect [scan_new_net $block "${name}_reset_b"]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [scan_pin_net $launch CLK]
      [$latch findITerm Q] connect [scan_new_net $block "${name}_q"]
      set source [[$latch findITerm Q] getNet]
      lappend lockups [list $name $position [lindex $previous 3] $domain]
    }
    $scd disconnect
    $scd connect $source
    set source [scan_q_net $block $inst]
    set previous $item
    incr position
  }

  # Tail to scan_out, which the RTL ties low. Where synthesis has folded
  # that tie into the pad's output logic, a mux takes the pad in test mode.
  set tail [lindex $previous 0]
  set out_port "hb_data\[[expr {$chain + 8}]\]"
  set suffix "scan_out\[$chain\]"
  set scan_out NULL
  foreach net [$block getNets] {
    if {[string match "*.$suffix" [scan_clean [$net getName]]] || [scan_clean [$net getName]] eq $suffix} {
      set scan_out $net
    }
  }
  if {$scan_out ne "NULL"} {
    foreach iterm [$scan_out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    set tail_method net
  } else {
    set pad [scan_pad_of_port $block $out_port]
    set c2p [$pad findITerm c2p]
    set name "scan_out_mux_$chain"
    set mux [scan_new_inst $block sg13g2_mux2_1 $name {*}[$tail getLocation]]
    [$mux findITerm A0] connect [$c2p getNet]
    [$mux findITerm A1] connect $source
    [$mux findITerm S] connect $test_mode
    $c2p disconnect
    [$mux findITerm X] connect [scan_new_net $block "${name}_x"]
    $c2p connect [[$mux findITerm X] getNet]
    set tail_method mux
  }
  dict set report $chain [list $order $lockups $tail_method]
}

# Buffer tree on scan_en. Buffers and inverters that repair may already
# have put on it are taken out first, and each load keeps its polarity.
proc scan_tree_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_} $master -> kind]} {
      set output [scan_pin_net $inst [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_tree_sinks $output [expr {$inverted ^ ($kind eq "inv")}]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      set box [$inst getBBox]
      lappend sinks [list $inst [[$iterm getMTerm] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $inverted]
    }
  }
  return $sinks
}

# Loads are halved by place until each group fits the fanout limit of 8,
# with one buffer at the centre of each group, small ones at the leaves.
proc scan_groups {sinks} {
  set count [expr {([llength $sinks] + 7) / 8}]
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set split [expr {[llength $sorted] * ($count / 2) / $count}]
  concat [scan_groups [lrange $sorted 0 [expr {$split - 1}]]] [scan_groups [lrange $sorted $split end]]
}

proc scan_buffer_tree {block root sinks prefix} {
  set level 0
  set buffers 0
  while {[llength $sinks] > 8} {
    set inputs {}
    set index 0
    foreach group [scan_groups $sinks] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set buffer [scan_new_inst $block [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}] \
        "${prefix}_buf_${level}_$index" $x $y]
      set net [scan_new_net $block "${prefix}_${level}_$index"]
      [$buffer findITerm X] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      [$buffer findITerm A] connect $root
      lappend inputs [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $inputs
    incr level
  }
  return $buffers
}

set scan_en [scan_pad_net $block scan_en p2c]
set scan_en_n NULL
set sinks(0) {}
set sinks(1) {}
foreach sink [scan_tree_sinks $scan_en 0] {
  lassign $sink inst pin x y inverted
  if {$inverted && $scan_en_n eq "NULL"} {
    set inverter [scan_new_inst $block sg13g2_inv_4 scan_en_inv {*}[[scan_pad_of_port $block scan_en] getLocation]]
    [$inverter findITerm A] connect $scan_en
    set scan_en_n [scan_new_net $block scan_en_n]
    [$inverter findITerm Y] connect $scan_en_n
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [expr {$inverted ? $scan_en_n : $scan_en}]
  lappend sinks($inverted) [list $iterm $x $y]
}
set buffers [scan_buffer_tree $block $scan_en $sinks(0) scan_en]
if {$scan_en_n ne "NULL"} {
  incr buffers [scan_buffer_tree $block $scan_en_n $sinks(1) scan_en_n]
}

# Chain description for the scan testbench and the tester
if {[info exists ::env(SCAN_CHAINS)]} {
  set path $::env(SCAN_CHAINS)
} elseif {[info exists ::env(OUT_DB)]} {
  set path [file join [file dirname $::env(OUT_DB)] chains.json]
} else {
  error "scan_stitch: SCAN_CHAINS or OUT_DB must name where the chain description goes"
}
file mkdir [file dirname $path]
set file [open $path w]
puts $file "{\n  \"design\": \"[$block getName]\",\n  \"shift_period_ns\": 40,"

# Capture pulses one clock a cycle and holds the others low. The
# tester's channels are not aligned closely enough to time functional
# paths between domains in one capture cycle.
set capture_clocks [join [lmap clock $domain_order {format {"%s"} $clock}] {, }]
puts $file "  \"capture\": {\"clocks\": \[$capture_clocks\], \"pulsed_per_cycle\": 1, \"held_level\": 0},"
puts $file "  \"chains\": \["
set entries {}
set lengths {}
foreach chain [lsort -integer [dict keys $report]] {
  lassign [dict get $report $chain] order lockups tail_method
  set tail [lindex $order end 0]
  lappend lengths [llength $order]
  set counts {}
  foreach domain $domain_order {
    lappend counts "\"$domain\": [llength [lsearch -all -index 3 -exact $order $domain]]"
  }
  set text "    {\n      \"index\": $chain,\n      \"length\": [llength $order],\n"
  append text "      \"scan_in\": {\"port\": \"hb_data\[$chain\]\", \"pin\": \"[scan_clean [[scan_pad_of_port $block "hb_data\[$chain\]"] getName]]/p2c\"},\n"
  append text "      \"scan_out\": {\"port\": \"hb_data\[[expr {$chain + 8}]\]\", \"pin\": \"[scan_clean [$tail getName]]/Q\", \"joined_by\": \"$tail_method\"},\n"
  append text "      \"domains\": {[join $counts {, }]},\n      \"lockups\": \["
  append text [join [lmap lockup $lockups {
    lassign $lockup name after from to
    format "{\"name\": \"%s\", \"after\": %d, \"from\": \"%s\", \"to\": \"%s\"}" $name [expr {$after - 1}] $from $to
  }] ", "]
  append text "\],\n      \"cells\": \[\n        "
  append text [join [lmap item $order {format "\"%s\"" [string map {\" \\\"} [scan_clean [[lindex $item 0] getName]]]}] ",\n        "]
  append text "\n      \]\n    }"
  lappend entries $text
}
puts $file "[join $entries ",\n"]\n  \]\n}"
close $file

set lengths [lsort -integer $lengths]
puts "scan_stitch: $total registers in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end],\
  [tcl::mathop::+ {*}[lmap {chain entry} $report {llength [lindex $entry 1]}]] lockup latches, $buffers scan_en buffers, written to $path"
