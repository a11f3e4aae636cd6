# SRAM placement, following the data flow from the host pins (west) to the ULPI pins (east)

source flow/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs by their instance names
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank\D*(\d)} $name -> index]} {
    set sram(bank$index) $name
  } elseif {[regexp {u_cache\D*(\d)} $name -> index]} {
    set sram(cache$index) $name
  } elseif {[string match *u_frame_list* $name]} {
    set sram(frame_list) $name
  } elseif {[string match *u_tx_fifo* $name]} {
    set sram(tx_fifo) $name
  } elseif {[string match *u_rx_fifo* $name]} {
    set sram(rx_fifo) $name
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set expected {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 cache0 cache1 frame_list tx_fifo rx_fifo}
set missing {}
foreach key $expected {
  if {![info exists sram($key)]} { lappend missing $key }
}
if {[llength $missing]} { error "SRAMs not in the netlist: [join $missing {, }]" }

set bank_width 784.48
set bank_height 118.78
set fifo_width 702.83
set fifo_height 136.97
set frame_list_width 416.64

# Halos free of rows: 10 um on the long edges (the pins are on one of them), 20 um on the short edges
set pin_halo 10.0
set side_halo 20.0

# Banks: two columns east of a 200 um strip kept free for the host bus unit and its wires to
# the south pads. Rows face each other in pairs (R0 above, pins down; MX below, pins up), so each
# channel holds the port registers of four banks and carries the three requestor paths. The
# tracks of those paths set a channel at 135 um of rows between the pin halos. The bottom row
# keeps 40 um of rows below it for the host data wires and registers along the south pads.
# Wires from the channels to the north cross the bank block only beside the banks, so the
# columns are pushed to the west strip and to the east halo, which leaves about 80 um between
# them instead of 40.
set west_strip 200.0
set column_gap [expr {2 * $side_halo}]
set channel [expr {135.0 + 2 * $pin_halo}]
set south_gap 40.0
set column(0) [expr {$core_left + $west_strip}]
# place_macro moves a macro by up to one track to line its pins up, so the east column keeps
# half a micron in hand to stay clear of its halo
set column(1) [expr {$core_right - $side_halo - $bank_width - 0.5}]
set row(0) [expr {$core_bottom + $south_gap}]
set row(1) [expr {$row(0) + $bank_height + $channel}]
set row(2) [expr {$row(1) + $bank_height + 2 * $pin_halo}]
set row(3) [expr {$row(2) + $bank_height + $channel}]
foreach {key x y orientation} [list \
    bank0 $column(0) $row(0) MX  bank1 $column(1) $row(0) MX \
    bank2 $column(0) $row(1) R0  bank3 $column(1) $row(1) R0 \
    bank4 $column(0) $row(2) MX  bank5 $column(1) $row(2) MX \
    bank6 $column(0) $row(3) R0  bank7 $column(1) $row(3) R0] {
  set place($key) [list $x $y $orientation]
}

# Cache pair north of the centre, facing a channel of 60 um of rows; frame list in the
# north-west corner beside it, pins down towards the walker
set small_channel [expr {60.0 + 2 * $pin_halo}]
set top_row [expr {$core_top - $pin_halo - $bank_height}]
set place(frame_list) [list $column(0) $top_row R0]
set cache_left [expr {$column(0) + $frame_list_width + $column_gap}]
set place(cache0) [list $cache_left $top_row R0]
set place(cache1) [list $cache_left [expr {$top_row - $small_channel - $bank_height}] MX]

# FIFOs east, facing a channel of 60 um of rows for the DMA, with a 100 um strip along the
# east edge left to the ULPI port registers beside their pads
set fifo_left [expr {$core_right - 100.0 - $fifo_width}]
set fifo_top [expr {[lindex $place(cache1) 1] - 2 * $pin_halo}]
set place(tx_fifo) [list $fifo_left [expr {$fifo_top - $fifo_height}] R0]
set place(rx_fifo) [list $fifo_left [expr {$fifo_top - 2 * $fifo_height - $small_channel}] MX]

foreach key [array names sram] {
  lassign $place($key) x y orientation
  place_macro -macro_name $sram($key) -location [list $x $y] -orientation $orientation
  set inst [$block findInst $sram($key)]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-10s %-50s %9.2f %9.2f %s" $key $sram($key) [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# Rows stop at the halos
cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo

# The gap between the bank columns is the only way north through the bank block besides its two
# edges, so the placer is kept out of it (a soft blockage: legalization may still use it).
set gap_left [ord::microns_to_dbu [expr {$column(0) + $bank_width}]]
set gap_right [ord::microns_to_dbu $column(1)]
set gap_bottom [ord::microns_to_dbu $row(0)]
set gap_top [ord::microns_to_dbu [expr {$row(3) + $bank_height}]]
set gap [odb::dbBlockage_create $block $gap_left $gap_bottom $gap_right $gap_top]
$gap setSoft

source flow/save.tcl
