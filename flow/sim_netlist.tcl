# Netlist of a placed level for the simulations
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
