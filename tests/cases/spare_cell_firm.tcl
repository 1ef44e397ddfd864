# Spare cell check on a FIRM cell

# Leave a logic cell of group 6 at its site but FIRM in place of LOCKED; the
# check must then stop with FLW-1320 on that cell
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match spare_g06_* $name] && ![regexp {_(tie|flop)_} $name]} {
    set case_cell $name
    break
  }
}
if {$case_cell eq ""} {
  puts "spare_cell_firm: FAIL, group 6 has no logic cell"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_cell_firm: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list status $case_cell] in $::faulted} {
  puts "spare_cell_firm: FAIL, $case_cell is at fault before the change"
  exit 1
}

set case_inst [$block findInst $case_cell]
$case_inst setPlacementStatus FIRM
puts "spare_cell_firm: $case_cell is [$case_inst getPlacementStatus], fixed [$case_inst isFixed]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list status $case_cell] in $::faulted} {
    puts "spare_cell_firm: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_cell_firm: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_cell_firm: FAIL, the check passed $case_cell FIRM"
exit 1
