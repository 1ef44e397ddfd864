# Spare cell check on an unplanned spare

# Add an INVx1 named like a twentieth logic cell of group 5 beside the
# group, LOCKED as the spares are; the check must then stop with FLW-1320 on
# that cell
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g05_invx1_19
if {[$block findInst $case_cell] ne "NULL"} {
  puts "spare_cell_unplanned: FAIL, $case_cell is already in the layout"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_cell_unplanned: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list extra $case_cell] in $::faulted} {
  puts "spare_cell_unplanned: FAIL, $case_cell is at fault before the change"
  exit 1
}

# Place it on the site of the group's first inverter
set case_model [$block findInst spare_g05_invx1_0]
set case_inst [odb::dbInst_create $block [$case_model getMaster] $case_cell]
lassign [$case_model getLocation] case_x case_y
$case_inst setOrient [$case_model getOrient]
$case_inst setLocation $case_x $case_y
$case_inst setPlacementStatus LOCKED
$case_inst setDoNotTouch 1
puts "spare_cell_unplanned: added $case_cell ([[$case_inst getMaster] getName]) at the site of spare_g05_invx1_0"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list extra $case_cell] in $::faulted} {
    puts "spare_cell_unplanned: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_cell_unplanned: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_cell_unplanned: FAIL, the check passed an unplanned $case_cell"
exit 1
