# Netlist of a stage for equivalence checking, without the pad ring's physical cells
read_db $::env(IN_DB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(NETLIST)
