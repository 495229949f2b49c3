# Netlist for the shift simulation

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/4_place.odb"}]
read_db $database
write_verilog $::env(NETLIST)
puts "scan: netlist of $database written to $::env(NETLIST)"
