# Spare cell check on a removed cell

# Remove a logic cell of group 7, lifting dont_touch for the edit alone;
# the check must then stop with FLW-1320 on that cell
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match spare_g07_* $name] && ![regexp {_(tie|flop)_} $name]} {
    set case_cell $name
    break
  }
}
if {$case_cell eq ""} {
  puts "spare_cell_removed: FAIL, group 7 has no logic cell"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_cell_removed: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list missing $case_cell] in $::faulted} {
  puts "spare_cell_removed: FAIL, $case_cell is at fault before the change"
  exit 1
}

set case_inst [$block findInst $case_cell]
set case_tie [[[$block findInst spare_g07_tie_logic] findITerm L] getNet]
$case_inst setDoNotTouch 0
$case_tie setDoNotTouch 0
odb::dbInst_destroy $case_inst
$case_tie setDoNotTouch 1
puts "spare_cell_removed: removed $case_cell"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list missing $case_cell] in $::faulted} {
    puts "spare_cell_removed: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_cell_removed: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_cell_removed: FAIL, the check passed a group without $case_cell"
exit 1
