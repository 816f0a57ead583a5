# Netlist of a layout step

read_db $::env(DB)
write_verilog $::env(VERILOG)
puts "netlist: wrote $::env(VERILOG)"
