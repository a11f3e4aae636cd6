# Verilog netlist of a layout database for simulation, without fill, bond pads and other
# cells that have no function
read_db $::env(IN_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(COVER|ENDCAP|PAD_SPACER|CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL)} [$master getType]]
        || [string match *Corner* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
