# ULPI port registers beside their pads
#
# The ULPI output budget leaves little beyond the pad's own delay into 5 pF, and every ULPI pin is
# registered straight at its pad. After global placement each register that drives a ULPI pad,
# or takes its input, is moved to the core edge in front of the pads it serves; detailed
# placement then finds it a legal site there. The host bus registers have several ns to spare and
# stay where the placer puts them: moved to the pads they lengthened their other paths more than
# they saved.

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 8.0]
set moved 0

# The register behind a pad's input pin, through at most two buffers or inverters
proc port_register_behind {iterm} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL"} { return $driver }
    if {![regexp {_(buf|inv)_} [$master getName]]} { return NULL }
    set iterm [$driver findITerm A]
  }
  return NULL
}

foreach pad [$block getInsts] {
  set name [$pad getName]
  if {![string match PAD* [[$pad getMaster] getType]]} continue
  if {![regexp {^u_pad_ulpi_} $name]} continue
  set box [$pad getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach pin {c2p c2p_en} {
    set iterm [$pad findITerm $pin]
    if {$iterm eq "NULL"} continue
    set register [port_register_behind $iterm]
    if {$register ne "NULL"} { lappend served($register) $place }
  }

  # An input goes straight into its register, and perhaps into a synchronizer beside it
  set iterm [$pad findITerm p2c]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set registers {}
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getMTerm] getName] eq "D"} { lappend registers [$other getInst] }
  }
  if {[llength $registers] > 2} continue
  foreach register $registers { lappend served($register) $place }
}

foreach register [array names served] {
  set xs [lmap place $served($register) { lindex $place 0 }]
  set ys [lmap place $served($register) { lindex $place 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $register setLocation $x $y
  incr moved
}
puts "port registers moved beside their pads: $moved"
