# Abstract, netlists and constraints of every mode for the hand-off

source flow/timing_views.tcl
read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/andong_uhc.lef

# Simulation netlist without the cells that have no function
set physical {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}
write_verilog -remove_cells $physical $::env(VIEWS)/andong_uhc.v

# Element lines of each subcircuit in the kit's netlists
foreach file $::env(VIEW_CDL) {
  set subckt ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(\S+)\s*(\S*)} $line -> word name]} {
      continue
    }
    if {[string equal -nocase $word .subckt]} {
      set subckt $name
      set elements($subckt) 0
    } elseif {[string equal -nocase $word .ends]} {
      set subckt ""
    } elseif {$subckt ne "" && [regexp {^[A-Za-z]} $word]} {
      incr elements($subckt)
    }
  }
  close $stream
}

# The LVS netlist keeps every cell whose subcircuit in the kit's netlists has an element line,
# since the kit's deck extracts those devices from the GDS (the ptap1 substrate resistors of the
# pad corners and fillers too). Cells with an empty subcircuit stay out, and so do cover cells,
# which the kit gives no netlist because they are metal only (the bond pad).
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set no_devices {}
dict for {name master} $used {
  if {[info exists elements($name)]} {
    if {$elements($name) == 0} {
      lappend no_devices $name
    }
  } elseif {[$master getType] eq "COVER"} {
    lappend no_devices $name
  } else {
    error "$name is placed but none of the kit's netlists defines it: $::env(VIEW_CDL)"
  }
}
puts "left out of the LVS netlist: [lsort $no_devices]"
write_verilog -include_pwr_gnd -remove_cells $no_devices $::env(VIEWS)/andong_uhc_lvs.v

set ::clock_tree_built 1
foreach mode {func shift capture mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $::env(VIEWS)/andong_uhc_$mode.sdc
}
