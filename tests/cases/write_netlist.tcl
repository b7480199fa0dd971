# Netlist of a database, for runs on a bad copy of it
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
