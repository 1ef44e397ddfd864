# Routed layout picture

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Show the register files and the routed clock tree. Signal wires and the
# supply grid would cover everything at this size, and the cells draw as
# nothing.
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Layers/M8 Layers/M9 "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -width 400 {*}$options $::env(OUT_PNG)
puts "Saved picture $::env(OUT_PNG)"
