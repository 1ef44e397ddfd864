# Spare cell picture

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Keep the register files and the spare cells, and take every other cell
# out of this copy, so that the lattice of groups stands out
set block [ord::get_db_block]
set kept 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[$master isBlock]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
if {$spares == 0} {
  error "no spare cell in $::env(IN_DEF)"
}

# Show the cells alone, without wires, the grid and the M7 reserve
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 \
                   Blockages/Routing} {
  lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(OUT_PNG)
puts "Saved picture $::env(OUT_PNG): $spares spare cells and $kept register files"
