# Power grid picture

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Frame the middle of the two file columns, with the selector file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lx 1e9
set ux 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lx [expr {min($lx, [[$inst getBBox] xMin])}]
    set ux [expr {max($ux, [[$inst getBBox] xMax])}]
  }
}
set selector [$block findInst u_selector_macro.gen_64.u_macro]
if {$selector eq "NULL"} {
  error "no selector register file in $::env(IN_DEF)"
}
set y [expr {([[$selector getBBox] yMin] + [[$selector getBBox] yMax]) / 2}]
set area [list [expr {$lx / double($dbu) - 6}] [expr {$y / double($dbu) - 20}] \
            [expr {$ux / double($dbu) + 6}] [expr {$y / double($dbu) + 20}]]

# Show the supply straps on M5 and M8, without signal wires, fill and the
# M7 reserve
set options {}
foreach control {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M6 Layers/M7 Layers/M9 \
                   Blockages/Routing "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 600 {*}$options $::env(OUT_PNG)
puts "Saved picture $::env(OUT_PNG) of x = [format %.1f [lindex $area 0]] to [format %.1f [lindex $area 2]] um"
