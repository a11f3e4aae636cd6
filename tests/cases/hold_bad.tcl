# Database after hold repair with delay cells added up to 12% of the cell area
read_db $::env(IN_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
set count [expr {int(ceil(0.12 * $area / ([$delay getWidth] * double([$delay getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $delay "hold[expr {900000 + $index}]"]
  $inst setSourceType TIMING
}
puts "added $count delay cells"
write_db $::env(OUT_DB)
