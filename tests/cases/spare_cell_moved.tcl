# Spare cell check on a moved cell

# Move a logic cell of group 15 two rows north of its site, keeping it
# fixed; the check must then stop with FLW-1320 on that cell
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match spare_g15_* $name] && ![regexp {_(tie|flop)_} $name]} {
    set case_cell $name
    break
  }
}
if {$case_cell eq ""} {
  puts "spare_cell_moved: FAIL, group 15 has no logic cell"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_cell_moved: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list site $case_cell] in $::faulted} {
  puts "spare_cell_moved: FAIL, $case_cell is at fault before the change"
  exit 1
}

set case_inst [$block findInst $case_cell]
lassign [$case_inst getLocation] case_x case_y
set case_row [[[lindex [$block getRows] 0] getSite] getHeight]
set case_status [$case_inst getPlacementStatus]
$case_inst setPlacementStatus PLACED
$case_inst setLocation $case_x [expr {$case_y + 2 * $case_row}]
$case_inst setPlacementStatus $case_status
puts "spare_cell_moved: moved $case_cell two rows north, [$case_inst getPlacementStatus]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list site $case_cell] in $::faulted} {
    puts "spare_cell_moved: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_cell_moved: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_cell_moved: FAIL, the check passed $case_cell off its site"
exit 1
