# Verilog netlist of a saved stage, without the physical-only cells
read_db $::env(STAGE_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
