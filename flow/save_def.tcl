# Layout to DEF

read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
puts "Saved [file tail $::env(IN_DB)] as $::env(OUT_DEF)"
