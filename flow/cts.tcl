# Clock trees, the ULPI port branch, early SRAM clocks, then setup and hold repair

source flow/scenes.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock trees
# The cells' fanout limit of 8 holds on clock nets too, so no cluster of sinks is larger. The
# builder's own pick includes sg13g2_buf_1, which it put into core_clk's trunk ahead of a buf_16,
# so the cells are named. Unbounded, it spends skew on data paths, which left core_clk's flops
# 1 ns apart: the bound keeps them within the plan's flip-flop skew.
set tree_options {}
if {$::env(CTS_BUFFER_DISTANCE) > 0} { lappend tree_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) }
if {$::env(CTS_BUFFERS) ne ""} { lappend tree_options -buf_list $::env(CTS_BUFFERS) }
if {$::env(CTS_MAX_SKEW) ne ""} { lappend tree_options -max_skew $::env(CTS_MAX_SKEW) }
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options
report_cts -out_file $::env(REPORTS)/cts_tree.txt

# A buffer beside every register clock gate
# The gate cell has drive 1 only, so it must drive one buffer right beside it and nothing else:
# straight into a cluster of flops, or along a long wire, its edges are slow and late. The
# builder gives each gate one buffer, mostly within 35 um; a buffer farther away is moved onto
# its gate, and a gate that still drives several pins gets a buffer of its own. A macro's own
# gate stays beside its macro, for the early SRAM clocks below.
set buffers_moved 0
set buffers_added 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lmap term [$gated_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {![llength $loads]} continue
  if {[lsearch -exact [lmap term $loads { [[$term getInst] getMaster] isBlock }] 1] >= 0} continue
  lassign [$gate getLocation] gate_x gate_y
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
    set buffer [$first getInst]
    lassign [$buffer getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 20]} {
      $buffer setLocation $gate_x $gate_y
      incr buffers_moved
    }
    continue
  }
  insert_buffer -net [$gated_net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
    -buffer_name gate_buffer -net_name gated_clock
  incr buffers_added
}
puts "clock gate buffers moved $buffers_moved, added $buffers_added"

set ::clock_tree_built 1
foreach mode $timing_modes { read_sdc -mode $mode constraints/$mode.sdc }
propagate_clocks
estimate_parasitics -placement

# Helpers for the clock network
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# Register clock pins of a clock, by instance name
proc clock_pins_by_instance {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]
  }
  return $pins
}

# ULPI port branch
# The ULPI output budget leaves about 0.3 ns for the clock between the ulpi_clk pad and the
# port flops, less than any balanced tree reaches. Every ULPI port flop is therefore moved onto
# buffers driven straight from the pad, placed among the flops; they share that branch so that
# their arrivals stay within the port skew limit of one another.
set ulpi_pins [clock_pins_by_instance ulpi_clk]
set port_flops {}
foreach pad [get_cells u_pad_ulpi_*] {
  set name [get_name $pad]
  if {$name eq "u_pad_ulpi_clk"} continue
  foreach pin [get_pins -of_objects $pad -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      set flop [get_name [get_cells -of_objects $start]]
      if {[dict exists $ulpi_pins $flop]} { dict set port_flops $flop 1 }
    }
  }
  foreach pin [get_pins -of_objects $pad -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only] {
      set flop [get_name [get_cells -of_objects $end]]
      if {[dict exists $ulpi_pins $flop]} { dict set port_flops $flop 1 }
    }
  }
}
set port_flops [lsort [dict keys $port_flops]]
set flop_report [open $::env(REPORTS)/cts_ulpi_port_flops.txt w]
puts $flop_report [join $port_flops \n]
close $flop_report

# The pad drives one strong buffer beside its own pin, which drives a buffer in each group of
# at most 8 flops; a long wire straight from the pad gave slow edges at the group buffers.
set clock_pad [$block findInst u_pad_ulpi_clk]
set pad_pin [$clock_pad findITerm p2c]
set pad_net [$pad_pin getNet]
set core [$block getCoreArea]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set root_x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 20000)}]
set root_y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 10000)}]
# Buffers and their nets take different names, so the written netlist stays legal Verilog
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ulpi_port_clock_root_buffer]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block ulpi_port_clock_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $pad_net
[$root findITerm X] connect $root_net
set branch_cells [list [$root getName]]
set branch_nets [list [$root_net getName]]

set sinks {}
foreach flop $port_flops {
  set inst [$block findInst $flop]
  set iterm [$inst findITerm [dict get $ulpi_pins $flop]]
  lassign [$inst getLocation] x y
  lappend sinks [list $iterm $x $y]
}
# Flops sit in a column along the east pads: groups of 8 in order of height
set sinks [lsort -integer -index 2 $sinks]
set group_count [expr {([llength $sinks] + 7) / 8}]
set group_size [expr {([llength $sinks] + $group_count - 1) / $group_count}]
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set x_sum 0
  set y_sum 0
  foreach member $members {
    incr x_sum [lindex $member 1]
    incr y_sum [lindex $member 2]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ulpi_port_clock_buffer_$group]
  $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ulpi_port_clock_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    # A tree buffer left without loads goes
    if {![llength [loads_of $old_net]]} {
      set old_driver [driver_of $old_net]
      if {$old_driver ne "NULL"} {
        set old_buffer [$old_driver getInst]
        foreach term [$old_buffer getITerms] { $term disconnect }
        odb::dbInst_destroy $old_buffer
      }
      odb::dbNet_destroy $old_net
    }
  }
  lappend branch_cells [$buffer getName]
  lappend branch_nets [$net getName]
}
set_dont_touch [get_cells $branch_cells]
set_dont_touch [get_nets $branch_nets]

# The branch runs up to a millimetre down the east side, so its wires take double width and
# spacing, which gained 0.1 ns at the farthest group
create_ndr -name ulpi_branch -width *2 -spacing *2
foreach net $branch_nets { assign_ndr -ndr ulpi_branch -net $net }

# The flops that drive ULPI pads take the stronger flop, 0.2 ns sooner at the pad, and keep it:
# setup repair would size them down again while other ends fail.
set output_flops {}
foreach pad [get_cells {u_pad_ulpi_data_* u_pad_ulpi_stp}] {
  foreach pin [get_pins -of_objects $pad -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      set cell [get_cells -of_objects $start]
      if {[get_property $cell ref_name] eq "sg13g2_sdfrbpq_1"} { replace_cell $cell sg13g2_sdfrbpq_2 }
      lappend output_flops $cell
    }
  }
}
set_dont_touch $output_flops
estimate_parasitics -placement

# Early SRAM clocks
# SRAM data and mask pins need about 1 ns of hold at the slow corner, so each SRAM clock pin
# should reach the macro about 0.5 ns before the registers around it. The clock gate in front of
# each macro is moved up its tree, one level at a time, onto a net with room for one more load,
# until the pin is that far ahead of the mean of its input registers.
set sram_lead $::env(SRAM_CLOCK_LEAD)
set sram_reach $::env(SRAM_CLOCK_REACH)
set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }
set fanout_limit 8
set sram_report [open $::env(REPORTS)/cts_sram_clocks.txt w]
puts $sram_report [format "%-52s %9s %9s %9s %6s" pin registers before after levels]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock_term [$inst getITerms] {
    set port [[$clock_term getMTerm] getName]
    if {![regexp {^([AB])_CLK$} $port -> side]} continue
    set input_pins [get_pins -of_objects [get_cells [$inst getName]] \
      -filter "direction == input && lib_pin_name =~ ${side}_*"]
    set times {}
    foreach start [get_fanin -to $input_pins -startpoints_only] {
      if {[dict exists $register_clock_pins [get_full_name $start]]} {
        lappend times [get_property $start arrival_max_rise]
      }
    }
    if {![llength $times]} continue
    set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set before [arrival $clock_term]
    set target [expr {$registers - $sram_lead}]

    # The cell in front of the macro: its clock gate, or the tree's last buffer
    set gate [[driver_of [$clock_term getNet]] getInst]
    while {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      set input [lindex [lmap term [$gate getITerms] { expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }] 0]
      set driver [driver_of [$input getNet]]
      if {$driver eq "NULL"} break
      set gate [$driver getInst]
    }
    set gate_clock [$gate findITerm CLK]
    if {$gate_clock eq "NULL"} continue

    set levels 0
    while {[arrival $clock_term] > $target + 0.1} {
      set driver [driver_of [$gate_clock getNet]]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {[$buffer isBlock] || [string match sg13g2_IOPad* [[$buffer getMaster] getName]]} break
      set upper [[$buffer findITerm A] getNet]
      if {$upper eq "NULL" || [llength [loads_of $upper]] >= $fanout_limit} break
      # A gate hung far from its new driver made a trunk net long enough that one global route
      # put 1.3 ns into the tree below it, so a move stays within reach of the driver
      set upper_driver [driver_of $upper]
      if {$upper_driver eq "NULL"} break
      lassign [[$upper_driver getInst] getLocation] driver_x driver_y
      lassign [$gate getLocation] gate_x gate_y
      if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > [ord::microns_to_dbu $sram_reach]} break
      $gate_clock disconnect
      $gate_clock connect $upper
      incr levels
      estimate_parasitics -placement
    }
    puts $sram_report [format "%-52s %9.3f %9.3f %9.3f %6d" [pin_name $clock_term] $registers $before \
      [arrival $clock_term] $levels]
  }
}
close $sram_report

# Setup at the slow corner, hold at both
estimate_parasitics -placement
repair_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Rebuffer chains
# Setup repair can string many rebuffer cells along one side path and then fail on it. Where a
# path still fails through a run of four or more rebuffer cells in series, the run is taken out
# again. remove_buffers gets the names alone, because an empty list strips every buffer, the
# clock trees too.
proc rebuffer_runs {min_length} {
  set runs {}
  foreach path [find_timing_paths -path_delay max -scenes func_slow -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1] {
    set run {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[string match rebuffer* [get_name $cell]] && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend run [get_name $cell]
      } else {
        if {[llength $run] >= $min_length} { lappend runs {*}$run }
        set run {}
      }
    }
    if {[llength $run] >= $min_length} { lappend runs {*}$run }
  }
  lsort -unique $runs
}
set removed [rebuffer_runs 4]
puts "rebuffer runs on failing paths: [llength $removed] cells"
if {[llength $removed]} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
source flow/supplies.tcl

# Reports
source flow/stage_report.tcl
stage_report $::env(REPORTS)/cts.txt
report_design_area

source flow/save.tcl
