# Floorplan check of the final layout

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}

# Leave the fill and decap cells out of this session. They take every free
# site after routing, and would put the utilization at 100%.
set spacers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr spacers
  }
}
puts "Final floorplan: $spacers fill and decap cells left out"

source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl
