# Placed design with three floorplan faults: a macro in R90, a south pad moved
# to the north edge, and one scan register taken off its chain
read_db $::env(IN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set pad [$block findInst u_pad_hb_ready]
set die [$block getDieArea]
$pad setPlacementStatus PLACED
$pad setOrient R180
$pad setLocation [expr {[$die xCenter] - 40000}] [expr {[$die yMax] - 140000 - 180000}]

foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL"} {
    $scd disconnect
    break
  }
}
write_db $::env(OUT_DB)
