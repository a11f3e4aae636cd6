# Core utilization: standard cells with scan flops, plus the macros, over the core area
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 52.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]

# Repair and tree buffers (source type TIMING), fill, taps and other physical
# cells stay out; scan cells and the netlist's own cells count.
set cell_area 0.0
set macro_area 0.0
set repair_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      if {[$inst getSourceType] eq "TIMING"} {
        set repair_area [expr {$repair_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2); %.0f um2 of repair buffers more give %.1f%%" \
  $utilization $cell_area $macro_area $core_area $repair_area [expr {100.0 * ($cell_area + $macro_area + $repair_area) / $core_area}]]
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization: %.1f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
  set utilization_failed 1
} else {
  puts [format "pass utilization: %.1f%% within %.1f points of %.1f%%" $utilization $tolerance $target]
  set utilization_failed 0
}
if {![info exists ::floorplan_check]} {
  exit $utilization_failed
}
