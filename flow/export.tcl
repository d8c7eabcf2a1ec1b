read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)

# pad ring cells without logic stay out of the netlist for equivalence
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(PLACED_NETLIST)
