# Netlist of a database for the functional ECO's difference
read_db $::env(ECO_NETLIST_DB)
write_verilog $::env(ECO_NETLIST)
