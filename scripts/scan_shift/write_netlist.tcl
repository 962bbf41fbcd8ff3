# Netlist for the scan shift simulation

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUTPUT)
