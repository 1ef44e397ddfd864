# ECO layout picture

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Take the wires off every signal net but the ECO's new ones in this
# session, and hide the clock tree, so that the picture shows the register
# files and the new nets alone
set prefix $::env(ECO_NAME)
set shown 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[string match ${prefix}_net* [$net getName]]} {
    incr shown
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "ECO picture: $shown new nets shown"
if {$shown == 0} {
  utl::error FLW 1310 "ECO picture: no routed net named ${prefix}_net*"
}
set options {}
foreach control {Nets/Clock Nets/Power Nets/Ground Layers/M8 Layers/M9 "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -width 400 {*}$options $::env(OUT_PNG)
puts "Saved picture $::env(OUT_PNG)"
