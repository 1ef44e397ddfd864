# Layout picture

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Show the cells and macros alone, without the grid and the M7 reserve
set hidden {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Blockages/Routing} {
  lappend hidden -display_option [list $control false]
}
save_image -width 900 {*}$hidden $::env(OUT_PNG)
puts "Saved picture $::env(OUT_PNG)"
