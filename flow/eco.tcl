# Repair on the extracted routed design, with an incremental route of what the repair changed

set start_time [clock seconds]
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/supplies.tcl
source flow/stage_report.tcl
set block [ord::get_db_block]

# Capture and memory BIST are timed here as well, and every mode at the typical corner too, since
# sign-off times them all
foreach mode {capture mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_views
  define_scene ${mode}_fast -mode $mode -liberty $fast_views
  lappend timing_modes $mode
}
foreach mode $timing_modes { define_scene ${mode}_typ -mode $mode -liberty $typ_views }
propagate_clocks
set scenes [concat {*}[lmap mode $timing_modes { list ${mode}_slow ${mode}_typ ${mode}_fast }]]
set_rc $scenes

proc read_extraction {base} {
  extract_routed $base $::scenes
  foreach corner {{} _slow _typ _fast} { file delete $base$corner.spef }
}

# Board nets
# The nets between the ports, their bond pads and the pad cells carry the board's load and edge,
# which lie beyond the pads' Liberty limits and inside their tables. Sign-off holds them to the
# tables, and no repair can change them, so their pins are left out of the limit checks.
set board_pins {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  dict set board_pins [$port getName] 1
  foreach iterm [$net getITerms] {
    dict set board_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}

# Limit checks of a scene: worst slack and violations of each kind
proc limit_rows {scene args} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -scenes $scene -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set rows {}
  set kind none
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Pin* $line] || [string match ---* $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      error "limit report of $scene: line not understood: $line"
    }
    if {$kind eq "none"} { error "limit report of $scene: row before any heading: $line" }
    if {![dict exists $::board_pins $pin]} { lappend rows [list $kind $pin $slack] }
  }
  return $rows
}

proc limit_checks {scene} {
  set checks {}
  foreach kind {slew capacitance fanout} { dict set checks $kind [list none 0] }
  # The worst rows of each kind, board pins first, then every violation
  foreach row [limit_rows $scene -max_count 200] {
    lassign $row kind pin slack
    lassign [dict get $checks $kind] worst count
    if {$worst eq "none" || $slack < $worst} { dict set checks $kind [list $slack $count] }
  }
  foreach row [limit_rows $scene -violators] {
    lassign $row kind pin slack
    lassign [dict get $checks $kind] worst count
    dict set checks $kind [list [expr {min($worst, $slack)}] [incr count]]
  }
  return $checks
}

# A hold end under ECO_HOLD_FLOOR counts as failing, since the flow's extracted hold lies within
# about 0.02 ns of sign-off's either way, and SRAM data pins sat 0.011 ns from a miss
proc violating_ends {delay scene} {
  set floor [expr {$delay eq "min" ? $::env(ECO_HOLD_FLOOR) : 0}]
  llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max $floor -group_path_count 100000 \
    -endpoint_path_count 1]
}

proc failing_ends {delay} {
  set count 0
  foreach scene $::scenes { incr count [violating_ends $delay $scene] }
  return $count
}

# Timing of every scene, one table row each; returns the violations by kind
proc timing_table {report title} {
  puts $report "$title: worst slack (ns, or pF for loads) and the ends or pins that fail"
  puts $report [format "%-12s %8s %5s %8s %5s %8s %5s %8s %5s %8s %5s" scene setup ends hold ends \
    slew pins load pins fanout pins]
  set violations {setup 0 hold 0 limits 0}
  foreach scene $::scenes {
    set setup_ends [violating_ends max $scene]
    set hold_ends [violating_ends min $scene]
    set row [format "%-12s %8s %5d %8s %5d" $scene [worst_slack_of max $scene] $setup_ends \
      [worst_slack_of min $scene] $hold_ends]
    dict incr violations setup $setup_ends
    dict incr violations hold $hold_ends
    set checks [limit_checks $scene]
    foreach kind {slew capacitance fanout} {
      lassign [dict get $checks $kind] worst count
      if {$worst ne "none"} { set worst [format %.3f $worst] }
      append row [format " %8s %5d" $worst $count]
      dict incr violations limits $count
    }
    puts $report $row
  }
  puts $report "violations: [join [lmap {kind count} $violations { list $kind $count }] {, }]"
  flush $report
  return $violations
}

proc violation_count {violations} { tcl::mathop::+ {*}[dict values $violations] }

# Worst slack of one end over every scene
proc end_slack {pin delay} {
  set worst {}
  foreach scene $::scenes {
    foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "no $delay path ends at [get_full_name $pin]" }
  return $worst
}

# Hold repair of the failing ends alone
# repair_timing -hold pads every end under its margin, and most ends of the routed design sit
# under the clock-tree stage's margin: a two-end miss there brought 8,710 hold cells. Each end
# that fails in some scene gets delay cells ahead of its pin instead, the smallest cell that
# reaches the margin, or the largest one and another after it, while setup holds at that end.
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_cells_per_end 4

proc repair_failing_holds {margin report} {
  set ends {}
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(ECO_HOLD_FLOOR) \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path pin]] 1
    }
  }
  set repaired 0
  set added 0
  foreach name [lsort [dict keys $ends]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $report [format "  %-60s a port, left" $name]
      continue
    }
    set before [end_slack $pin min]
    set iterm [[ord::get_db_block] findITerm $name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cells 0
    while {[end_slack $pin min] < $margin && $cells < $::hold_cells_per_end} {
      set kept ""
      foreach cell $::hold_cells {
        set inst [insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name hold_eco \
          -net_name hold_eco]
        if {[end_slack $pin max] < 0} {
          remove_buffers [get_cells [get_full_name $inst]]
          break
        }
        set kept $inst
        if {[end_slack $pin min] >= $margin || $cell eq [lindex $::hold_cells end]} break
        remove_buffers [get_cells [get_full_name $inst]]
        set kept ""
      }
      if {$kept eq ""} break
      incr cells
    }
    set after [end_slack $pin min]
    if {$after >= 0} { incr repaired }
    incr added $cells
    puts $report [format "  %-60s hold %7.3f to %7.3f with %d cells" $name $before $after $cells]
  }
  puts $report "hold ends repaired $repaired of [dict size $ends], cells added $added"
}

# The worst ends of every scene on the output, to set beside sign-off's
proc write_worst_ends {path} {
  set file [open $path w]
  puts $file "scene\tdelay\tslack\tend"
  foreach scene $::scenes {
    foreach delay {max min} {
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 50 -endpoint_path_count 1 \
          -sort_by_slack] {
        puts $file [format "%s\t%s\t%.4f\t%s" $scene $delay [get_property $path slack] [get_full_name [$path pin]]]
      }
    }
  }
  close $file
}

# Cells and connections, to find what a repair changed
proc is_fill {inst} { expr {[[$inst getMaster] getType] eq "CORE_SPACER"} }

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} { dict set states [$inst getName] [cell_state $inst] }
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Cells added, resized and moved between two states, and the names of those removed
proc cell_changes {before after} {
  set changes {added {} resized {} moved {} removed {}}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      dict lappend changes resized [list $name [lindex [dict get $before $name] 0] [lindex $state 0]]
    } elseif {[dict get $before $name] ne $state} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { dict lappend changes removed $name }
  }
  return $changes
}

proc change_line {changes} {
  format "cells added %d, removed %d, resized %d, moved %d" [llength [dict get $changes added]] \
    [llength [dict get $changes removed]] [llength [dict get $changes resized]] [llength [dict get $changes moved]]
}

# Timing on the routed wires
set report [open $::env(REPORTS)/eco.txt w]
read_extraction [file rootname $::env(OUT_DB)]_input
set violations [timing_table $report "input, extracted"]

# Nothing to repair: the routed database goes on as it is, since extraction drops the router's
# patches from the one in memory
if {![violation_count $violations]} {
  # cp rather than file copy, which copies a link as a link
  exec cp $::env(IN_DB) $::env(OUT_DB)
  exec cp [file rootname $::env(IN_DB)].def [file rootname $::env(OUT_DB)].def
  puts $report "no violations: database unchanged"
  write_worst_ends $::env(REPORTS)/eco_ends.tsv
  puts $report "stage time [expr {[clock seconds] - $start_time}] s"
  close $report
  puts "no violations: database unchanged"
  exit
}

if {$::env(ECO_HOLD_MARGIN) > $::env(HOLD_MARGIN)} {
  error "post-route hold margin $::env(ECO_HOLD_MARGIN) exceeds the clock-tree stage's $::env(HOLD_MARGIN)"
}

# Rounds of repair and incremental route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_options {}
if {$::env(ALLOW_CONGESTION)} { lappend congestion_options -allow_congestion }

set cells_input [cell_states]

# An engineering change keeps its start's cells: the repair may add cells and resize the patch's
# own (named with ECO_PREFIX), but a resized start cell that grows is moved by legalization. The
# start's cells are marked dont-touch while the repairs run, and the marks are cleared before
# each database is written.
set kept_cells {}
if {$::env(ECO_KEEP_START)} {
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || [string match "$::env(ECO_PREFIX)_*" [$inst getName]] || [$inst isDoNotTouch]} continue
    lappend kept_cells $inst
  }
  puts $report "start cells kept from resizing: [llength $kept_cells]"
}
set round 0
while {[violation_count $violations] && $round < $::env(ECO_ROUNDS)} {
  incr round
  set cells_before [cell_states]
  set nets_before [net_pins]

  # Each repair runs only where its own kind of violation is left, so that a few late ends do
  # not bring hold buffers to every end under the hold margin. Hold is counted after the setup
  # repair, which can take hold slack.
  remove_fillers
  global_route -start_incremental
  set repairs {}
  foreach inst $kept_cells { $inst setDoNotTouch 1 }
  if {[dict get $violations limits]} {
    repair_all_nets
    lappend repairs design
  }
  if {[failing_ends max]} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    lappend repairs setup
  }
  if {[failing_ends min]} {
    puts $report "\nround $round: hold repair to a margin of $::env(ECO_HOLD_MARGIN) ns"
    repair_failing_holds $::env(ECO_HOLD_MARGIN) $report
    lappend repairs hold
  }
  foreach inst $kept_cells { $inst setDoNotTouch 0 }

  # Legalization, with every cell that the repair left alone locked so that only new, resized
  # and moved cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Nets to route again: those whose pins changed, or whose cells were added, resized or moved
  set changes [cell_changes $cells_before [cell_states]]
  set changed_cells {}
  foreach name [concat [dict get $changes added] [lmap item [dict get $changes resized] { lindex $item 0 }] \
      [dict get $changes moved]] {
    dict set changed_cells $name 1
  }
  set touched 0
  set wires_removed 0
  dict for {name pins} [net_pins] {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} { set changed 1; break }
      }
    }
    if {!$changed} continue
    incr touched
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires_removed
    }
  }

  global_route -end_incremental {*}$congestion_options
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]
  drt::check_drc -output_file $::env(REPORTS)/eco_drc.rpt
  set markers [[$block findMarkerCategory DRC] getMarkerCount]

  # The database and DEF are written ahead of the extraction. A routed design with faults is
  # kept for inspection, and the stage then fails.
  source flow/save.tcl
  puts $report "\nround $round: repairs [join $repairs {, }]; [change_line $changes]"
  puts $report "round $round: nets touched $touched, wires removed and routed again $wires_removed"
  puts $report "round $round: router markers $markers, antenna violations $antennas\n"
  if {$antennas || $markers} {
    close $report
    error "round $round left $antennas antenna violations and $markers router markers"
  }

  read_extraction [file rootname $::env(OUT_DB)]_round
  set violations [timing_table $report "after round $round, extracted"]
}

# Changes over all rounds
set cells_output [cell_states]
set changes [cell_changes $cells_input $cells_output]
set left [violation_count $violations]
puts $report "\n[change_line $changes]"
if {$left} {
  puts $report "violations left after round $round: $left"
} else {
  puts $report "no violations left after round $round"
}
puts $report "stage time [expr {[clock seconds] - $start_time}] s"

set masters {}
foreach name [dict get $changes added] { dict incr masters [lindex [dict get $cells_output $name] 0] }
puts $report "\nadded[expr {[dict size $masters] ? {} : { none}}]"
foreach master [lsort [dict keys $masters]] { puts $report [format "  %-24s %5d" $master [dict get $masters $master]] }
puts $report "resized[expr {[llength [dict get $changes resized]] ? {} : { none}}]"
foreach item [dict get $changes resized] { puts $report [format "  %-48s %-20s %s" {*}$item] }
puts $report "removed[expr {[llength [dict get $changes removed]] ? {} : { none}}]"
foreach name [dict get $changes removed] { puts $report "  $name" }
write_worst_ends $::env(REPORTS)/eco_ends.tsv
close $report
puts "eco: [change_line $changes], violations left after round $round: $left"
