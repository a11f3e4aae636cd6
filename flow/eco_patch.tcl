# Functional patch of a routed layout
#
# The start is a routed DEF (IN_DB). Its netlist and the new synthesis (ECO_NETLIST) give the
# patch (scripts/eco_cones.py): the fan-in cones of the ends whose logic changed, copied from
# the new synthesis, and the gates that are left driving nothing. New cells go to free sites
# beside the cells they connect to, every other cell stays where it is, and only the nets whose
# pins changed lose their wires and are routed again.

set start_time [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lib [list $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) {*}$::env(SRAM_LIBS_SLOW)] { read_liberty $lib }
read_def $::env(IN_DB)
source flow/supplies.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set base [file rootname $::env(OUT_DB)]
set report [open $::env(REPORTS)/eco_patch.txt w]

# Guides for every net of the start, which the incremental route below starts from
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_options {}
if {$::env(ALLOW_CONGESTION)} { lappend congestion_options -allow_congestion }
global_route -congestion_report_file $::env(REPORTS)/eco_patch_congestion.rpt {*}$congestion_options

# The patch
write_verilog ${base}_start.v
exec python3 scripts/eco_cones.py --liberty $::env(STD_LIB_SLOW) $::env(IO_LIB_SLOW) {*}$::env(SRAM_LIBS_SLOW) \
  --std-liberty $::env(STD_LIB_SLOW) --new $::env(ECO_NETLIST) --layout ${base}_start.v \
  --patch ${base}.tcl --report $::env(REPORTS)/eco_cones.txt --prefix $::env(ECO_PREFIX) \
  --hold {*}$::env(ECO_HOLD) >@ stdout

# Cells and nets that the patch names, and the nets whose pins it changes
set added {}
set removed {}
set touched {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "patch names net $name, which is not in the layout" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "patch names cell $name, which is not in the layout" }
  return $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "patch adds net $name, which the layout has" }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "patch adds a cell of $master, which no library has" }
  if {[$::block findInst $name] ne "NULL"} { error "patch adds cell $name, which the layout has" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "$master has no pin $pin" }
    $term connect [find_net $net]
    dict set ::touched $net 1
  }
  lappend ::added $inst
}

proc eco_connect {name pin net} {
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} { error "cell $name has no pin $pin" }
  set before [$term getNet]
  if {$before ne "NULL"} {
    dict set ::touched [$before getName] 1
    $term disconnect
  }
  $term connect [find_net $net]
  dict set ::touched $net 1
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

global_route -start_incremental
source ${base}.tcl

# Nets that the removed cells leave without pins go with them
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# Places: each new cell at the mean of the placed cells on its nets, in passes so that cells
# joined only to new cells follow those
proc pin_places {inst placed} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $placed [$cell getName]]} {
        lassign [dict get $placed [$cell getName]] x y
      } elseif {[$cell getPlacementStatus] in {PLACED LOCKED FIRM FIXED COVER} && [$cell getName] ni $::added_names} {
        lassign [$cell getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

set added_names [lmap inst $added { $inst getName }]
set placed {}
for {set pass 0} {$pass < 10 && [dict size $placed] < [llength $added]} {incr pass} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} continue
    lassign [pin_places $inst $placed] xs ys
    if {![llength $xs]} continue
    dict set placed [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}
if {[dict size $placed] < [llength $added]} { error "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour" }
foreach inst $added {
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalization of the new cells alone: every other cell is locked, and fill gives way
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added_names} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Moves from the mean places, as legalization left them
set moves {}
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  lappend moves [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
}

# Routing of the touched nets
set wires_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_removed
  }
}
global_route -end_incremental {*}$congestion_options
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(REPORTS)/eco_patch_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS)/eco_patch_antennas.rpt]
drt::check_drc -output_file $::env(REPORTS)/eco_patch_check_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]

source flow/save.tcl

set masters {}
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
puts $report "patch from [file tail $::env(ECO_NETLIST)] on [file tail $::env(IN_DB)]"
puts $report "cells added [llength $added], removed [llength $removed]; nets removed $nets_removed"
puts $report "nets touched [dict size $touched], wires removed and routed again $wires_removed"
puts $report [format "legalization moved new cells by %.1f um on average, %.1f um at most" \
  [expr {[llength $moves] ? [tcl::mathop::+ {*}$moves] / [llength $moves] : 0}] \
  [expr {[llength $moves] ? [tcl::mathfunc::max {*}$moves] : 0}]]
puts $report "router markers $markers, antenna violations $antennas"
puts $report "\nadded"
foreach master [lsort [dict keys $masters]] { puts $report [format "  %-24s %5d" $master [dict get $masters $master]] }
puts $report "removed"
foreach name $removed { puts $report "  $name" }
puts $report "stage time [expr {[clock seconds] - $start_time}] s"
close $report
puts "eco patch: cells added [llength $added], removed [llength $removed], nets touched [dict size $touched]"

# The post-route repair that follows mends antennas with the rest; router markers stop here
if {$markers} { error "patch routing left $markers router markers" }
