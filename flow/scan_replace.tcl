# Scan flop replacement, after the floorplan and ahead of the power grid
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [scan_pad_net $block scan_en p2c]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Clock gates must already take scan_en on their test pin
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    set test_enable [scan_pin_net $inst SCE]
    if {$test_enable eq "NULL" || [scan_source_net $test_enable] ne $scan_en} {
      error "scan_replace: clock gate [$inst getName] ($master) has no scan_en on SCE"
    }
    incr gates
  }
}

# Registers to replace, leaving the TAP's own on tck
set flops {}
set tap_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $twins [[$inst getMaster] getName]]} {
    continue
  }
  if {[scan_domain $inst] eq "tck"} {
    lappend tap_flops [$inst getName]
  } else {
    lappend flops $inst
  }
}
set outside [lsearch -all -inline -not [lmap name $tap_flops {scan_clean $name}] *u_tap*]
if {[llength $outside] > 0} {
  puts "scan_replace: [llength $outside] registers on tck outside the TAP stay unscanned, such as [lindex $outside 0]"
}

# Swap each for its scan twin. The masters differ in pins, so the
# instance is rebuilt under its own name. SCD joins D until stitching,
# which keeps the function whatever scan_en does.
set count [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  if {[dict exists $nets D]} {
    [$scan findITerm SCD] connect [dict get $nets D]
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict incr count $master
}

# Latches and other registers left out of scan
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"
      || [$master findMTerm GATE] ne "NULL") && [$master findMTerm SCE] eq "NULL"
      && ![string match *lgcp* [$master getName]] && [scan_domain $inst] ne "tck"} {
    puts "scan_replace: [$inst getName] ([$master getName]) is not scannable"
    incr unscanned
  }
}

puts "scan_replace: [llength $flops] registers replaced ([join [lmap {master number} $count {format "%s %d" $master $number}] {, }]),\
  [llength $tap_flops] TAP registers kept, $gates clock gates on scan_en, $unscanned unscannable"
