# Bond-pad list of the final layout for the package and the bonding diagram

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] && [$master getType] ne "PAD_SPACER"} {
    lappend pads $inst
  } elseif {[$master getName] eq "bondpad_70x70"} {
    lappend bond_pads $inst
  }
}
if {![llength $bond_pads]} {
  error "no bond pads in $::env(IN_DB)"
}

# The pad cell of a bond pad is the one that its box touches
proc touching {box other} {
  expr {[$box xMin] <= [$other xMax] && [$other xMin] <= [$box xMax]
        && [$box yMin] <= [$other yMax] && [$other yMin] <= [$box yMax]}
}

set rows {}
foreach bond $bond_pads {
  set box [$bond getBBox]
  set touched [lmap pad $pads { if {[touching $box [$pad getBBox]]} { set pad } else continue }]
  if {[llength $touched] != 1} {
    error "bond pad [$bond getName] touches [llength $touched] pad cells"
  }
  set pad [lindex $touched 0]
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    error "bond pad [$bond getName] is on no net"
  }

  # A signal is named by its port and a supply by its net, which the pad cell must carry
  set use [string tolower [string range [[$pad getMaster] getType] 4 end]]
  if {[$net getSigType] in {POWER GROUND}} {
    set name [$net getName]
    set use [string tolower [$net getSigType]]
    set reached 0
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] eq $net} {
        set reached 1
      }
    }
  } else {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports] != 1} {
      error "bond pad [$bond getName] is on net [$net getName] with ports '$ports'"
    }
    set name [lindex $ports 0]
    set pin [$pad findITerm pad]
    set reached [expr {$pin ne "NULL" && [$pin getNet] eq $net}]
  }
  if {!$reached} {
    error "bond pad [$bond getName] is on [$net getName], which pad cell [$pad getName] does not carry"
  }

  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  set gaps [dict create north [expr {$die_height - $y}] east [expr {$die_width - $x}] south $y west $x]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

  # Along each side in the plan's order, north and south from west to east, east and west from
  # north to south
  set along [expr {$side in {north south} ? $x : $die_height - $y}]
  lappend rows [list [lsearch {north east south west} $side] $along [$pad getName] $name $use $side \
    [[$pad getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set file [open $::env(VIEW) w]
puts $file "# Bond pads of [$block getName]: [llength $rows] bondpad_70x70 cells on a die of\
  [expr {$die_width / $dbu}] x [expr {$die_height / $dbu}] um"
puts $file "# Centres in um from the lower left corner of the die, read from the final layout"
puts $file [format "%-22s %-14s %-7s %-6s %-24s %9s %9s" "# pad" signal use side "pad cell" x y]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $file [format "%-22s %-14s %-7s %-6s %-24s %9.3f %9.3f" {*}[lrange $row 2 end]]
}
close $file
puts "[llength $rows] bond pads written to $::env(VIEW)"
