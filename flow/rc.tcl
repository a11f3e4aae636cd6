# Wire and via RC of the estimates, and the extraction of routed wires, as sign-off reads them
#
# The per-layer wire values are the platform's, read from its script. Its via values are a tenth
# of the technology LEF's (2 ohm a cut on Via1 to Via4, against 20), which sign-off's extraction
# takes, so the cut resistances come from the LEF here. Sign-off extracts once and scales every
# capacitance by corner (CAP_SCALE_* in mk/flow.mk), and the flow does the same to estimates and
# extracted wires alike.

set rc_scale {}
foreach corner {slow typ fast} { dict set rc_scale $corner $::env(CAP_SCALE_$corner) }

# Platform wire values by layer, and for signal and clock wires
set rc_layers {}
set rc_wires {}
set rc_file [open $::env(KIT_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer ohms farads]} {
    dict set rc_layers $layer [list $ohms $farads]
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind ohms farads]} {
    dict set rc_wires $kind [list $ohms $farads]
  } elseif {![string match {set_layer_rc -via *} $line]} {
    error "platform RC script: line not understood: $line"
  }
}
close $rc_file
if {[dict size $rc_layers] < 5 || [dict size $rc_wires] != 2} {
  error "platform RC script: [dict size $rc_layers] layers and [dict size $rc_wires] wire kinds read"
}

# Cut resistance in ohm from the technology LEF
set rc_cuts {}
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    dict set rc_cuts $layer $ohms
  }
}
close $lef
foreach cut {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $rc_cuts $cut]} { error "technology LEF: no resistance for $cut" }
}

# Values of one corner; without a scene they hold for every scene of the session
proc set_corner_rc {corner {scene {}}} {
  set scale [dict get $::rc_scale $corner]
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  dict for {layer values} $::rc_layers {
    lassign $values ohms farads
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$where
  }
  dict for {kind values} $::rc_wires {
    lassign $values ohms farads
    set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$where
  }
}

# Cuts for estimates, in the session's unit (kohm), which the database then holds in ohm
proc set_cut_rc {} {
  dict for {cut ohms} $::rc_cuts {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    set held [[[ord::get_db_tech] findLayer $cut] getResistance]
    if {abs($held - $ohms) > 1e-6 * $ohms} { error "$cut holds $held ohm after set_layer_rc, not $ohms" }
  }
}

# Estimates at the corner of each scene, or at the slow corner in a session of one scene
proc set_rc {{scenes {}}} {
  set_cut_rc
  if {![llength $scenes]} { set_corner_rc slow }
  foreach scene $scenes { set_corner_rc [scene_corner $scene] $scene }
}

# Extraction with sign-off's rules and cut resistances, in ohm in the database
proc extract_signoff {} {
  dict for {cut ohms} $::rc_cuts { [[ord::get_db_tech] findLayer $cut] setResistance $ohms }
  define_process_corner -ext_model_index 0 signoff
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
}

# Corner of a scene by its name's suffix
proc scene_corner {scene} {
  if {![regexp {_(slow|typ|fast)$} $scene -> corner]} { error "scene $scene names no corner" }
  return $corner
}

# Extraction of the routed wires with sign-off's rules, written to BASE.spef and read by each
# scene at its corner's scale. The nets of the ports (port, bond pad and pad pin) are left out,
# as sign-off's extraction leaves them: their load is the board's, from the constraints. With
# them, the pad pins' own metal added 1.5 pF to each output and 0.38 ns to the ULPI outputs.
proc extract_routed {base scenes} {
  extract_signoff
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    lappend nets [$net getName]
  }
  write_spef -nets $nets $base.spef
  foreach corner [lsort -unique [lmap scene $scenes { scene_corner $scene }]] {
    exec python3 scripts/spef_corner.py --scale [dict get $::rc_scale $corner] $base.spef ${base}_$corner.spef
  }
  foreach scene $scenes { read_spef -corner $scene ${base}_[scene_corner $scene].spef }
}
