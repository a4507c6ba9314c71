# Netlist of a placed database

read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
puts "write_netlist: $::env(SCAN_SHIFT_NETLIST) written from $::env(SCAN_SHIFT_ODB)"
