# Hold buffer share of the standard cell area, on a database after hold repair
read_db $::env(IN_DB)
set limit 10.0

# Hold repair names its cells hold<n>; fill, decap, taps and diodes are not cell area
set cell_area 0.0
set hold_area 0.0
set holds 0
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$inst getSourceType] eq "TIMING" && [regexp {^hold[0-9]} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
  if {[regexp {^clkbuf} [$inst getName]]} {
    incr tree
  }
}
if {$tree == 0} {
  puts "FAIL hold-area: the database has no clock tree, so hold repair has not run on it"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d cells, %.0f um2 of %.0f um2 of cell area, %.2f%%" $holds $hold_area $cell_area $share]
if {$share >= $limit} {
  puts [format "FAIL hold-area: %.2f%% is not under %.0f%%" $share $limit]
  exit 1
}
puts [format "pass hold-area: %.2f%% is under %.0f%%" $share $limit]
