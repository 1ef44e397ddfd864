# Layout to netlist

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "Saved [file tail $::env(IN_DB)] as $::env(OUT_NETLIST)"
