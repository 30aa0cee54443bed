read_db $::env(NETSIM_ODB)
write_verilog $::env(NETSIM_NETLIST)
