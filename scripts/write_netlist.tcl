# Writes the netlist of a database for the netlist simulations
read_db $::env(PCU_NETLIST_DB)
write_verilog $::env(PCU_NETLIST)
