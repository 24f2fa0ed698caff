# Verilog netlist of a placed database, with its stitched chains
read_db $::env(SIM_ODB)
write_verilog $::env(SIM_NETLIST)
