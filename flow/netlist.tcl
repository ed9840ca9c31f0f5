# Verilog netlist of a flow database (NETLIST_ODB, NETLIST_OUT)
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
