# Abstract and netlist of the final layout

source $::env(LAYOUT_SCRIPTS)/view_cell.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Take the M7 reserve out of this session before writing the abstract. The
# bands are obstructions for the block's own router, and in the abstract
# they would close the bands to the level above, which routes in them.
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
    incr bands
  }
}
if {$bands == 0} {
  utl::error FLW 1210 "no M7 reserve bands in the layout"
}
puts "Abstract: $bands M7 reserve obstructions left out"

# Merge nearby shapes rather than block each layer whole, which would
# cover the bands too
write_abstract_lef $::env(OUT_LEF)
rename_view_cell $::env(OUT_LEF) {^(MACRO |END |\s+FOREIGN )NAME(| 0 0 ;)$} 3
puts "Abstract: wrote $::env(OUT_LEF) as [view_cell]"

# Write the netlist without taps, fill and decap, which have no timing view
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
rename_view_cell $::env(OUT_NETLIST) {^(module )NAME( \()} 1
puts "Abstract: wrote $::env(OUT_NETLIST)"

# Write the same cells again with their VDD and VSS pins tied to the supply ports
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT_SUPPLY_NETLIST)
rename_view_cell $::env(OUT_SUPPLY_NETLIST) {^(module )NAME( \()} 1
puts "Abstract: wrote $::env(OUT_SUPPLY_NETLIST) with supply pins"
