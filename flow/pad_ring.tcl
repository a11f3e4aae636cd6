# Pad ring: pads in their planned order, corners, fillers and bond pads

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring + $bond_pad}]

# Pad order of the plan: north and south from west to east, east and west from north to south.
# ulpi_clk sits at the east end of the north side, next to the ULPI pads at the north end of the
# east side, and core_clk enters mid-north between a VDD and a VSS pad.
set pad_order(IO_NORTH) {
  hb_clk rst_n test_mode scan_en iovdd_n vdd_n1 core_clk vss_n1 trst_n tck tms tdi tdo ulpi_clk
}
set pad_order(IO_EAST) {
  ulpi_dir ulpi_nxt ulpi_stp ulpi_data_0 ulpi_data_1 ulpi_data_2 ulpi_data_3 iovss_e
  ulpi_data_4 ulpi_data_5 ulpi_data_6 ulpi_data_7 vdd_e1 vss_e1 phy_rst_n port_pwr port_ovc_n
}
set pad_order(IO_SOUTH) {
  hb_ready hb_irq_n hb_data_0 hb_data_1 hb_data_2 hb_data_3 iovss_s hb_data_4 hb_data_5
  hb_data_6 hb_data_7 vss_s1 vdd_s1 vss_s2 hb_data_8 hb_data_9 hb_data_10 hb_data_11 iovdd_s
  hb_data_12 hb_data_13 hb_data_14 hb_data_15
}
set pad_order(IO_WEST) {
  hb_addr_13 hb_addr_12 vdd_w1 hb_addr_11 hb_addr_10 hb_addr_9 iovdd_w hb_addr_8 hb_addr_7
  hb_addr_6 vss_w1 hb_addr_5 hb_addr_4 hb_addr_3 iovss_w hb_addr_2 hb_addr_1 hb_addr_0 vdd_w2
  hb_be_n_1 hb_be_n_0 hb_we_n hb_cs_n
}

# Pad rows count from the south on the east and west sides
set pad_order(IO_EAST) [lreverse $pad_order(IO_EAST)]
set pad_order(IO_WEST) [lreverse $pad_order(IO_WEST)]

# Pads are spread evenly along each side on whole microns. The gaps are filled, so every
# supply pad has a filler on both sides: some supply pads break the kit's rules where they
# abut another pad.
set row_start [expr {$seal_ring + $bond_pad + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set count [llength $pad_order($row)]
  set pitch [expr {double($row_length) / $count}]
  set index 0
  foreach name $pad_order($row) {
    set inst [[ord::get_db_block] findInst u_pad_$name]
    if {$inst eq "NULL"} { error "pad u_pad_$name of $row is not in the netlist" }
    set width [[$inst getMaster] getWidth]
    set location [expr {round($row_start + $pitch * ($index + 0.5) - [ord::dbu_to_microns $width] / 2.0)}]
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} continue
  if {![$inst isPlaced]} { error "pad [$inst getName] has no place in the ring" }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside the pads, in the seal-ring side of the ring
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] u_pad_*
remove_io_rows
