# Routed database with one signal wire on TopMetal1, above the signal layers
read_db $::env(IN_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]

set net [odb::dbNet_create $block wire_bad]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [$core xMin] [$core yMin]
$encoder addPoint [expr {[$core xMin] + 20000}] [$core yMin]
$encoder end
write_db $::env(OUT_DB)
