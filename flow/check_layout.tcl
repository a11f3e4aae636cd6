# Layout checks on a placed database: SRAM legality and supply connections

source flow/timing_views.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set west_strip [ord::microns_to_dbu 200.0]
set report [open $::env(REPORT) w]

# SRAMs: placed, R0 or MX, on the grid, inside the core, east of the west strip, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts $report "macros [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { puts $report "illegal_macro $name not placed" }
  if {[$inst getOrient] ni {R0 MX}} { puts $report "illegal_macro $name orientation [$inst getOrient]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { puts $report "illegal_macro $name off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $report "illegal_macro $name outside the core"
  }
  if {[$box xMin] < [$core xMin] + $west_strip} { puts $report "illegal_macro $name in the west strip" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $report "illegal_macro [$first getName] overlaps [$second getName]"
    }
  }
}

# Every supply pin on a net, and each core supply net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} { puts $report "unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
puts $report "unconnected_supply_pins $open_pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORT).$net} message]} {
    puts $report "unconnected_supply $net grid: $message"
  }
}

# Cells on legal sites
if {[catch {check_placement} message]} { puts $report "illegal_placement $message" }
close $report
