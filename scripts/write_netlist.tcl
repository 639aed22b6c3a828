# Gate netlist from a database

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
