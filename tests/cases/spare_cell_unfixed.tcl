# Spare cell check on an unfixed or resized cell

# Leave the logic tie of group 1 at its site but only placed, and make
# flip-flop 0 of group 2 an SDFHx2 on the same site; the check must then
# stop with FLW-1320 on both
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_tie spare_g01_tie_logic
set case_flop spare_g02_flop_0

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_cell_unfixed: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list status $case_tie] in $::faulted || [list master $case_flop] in $::faulted} {
  puts "spare_cell_unfixed: FAIL, $case_tie or $case_flop is at fault before the change"
  exit 1
}

[$block findInst $case_tie] setPlacementStatus PLACED
set case_inst [$block findInst $case_flop]
set case_status [$case_inst getPlacementStatus]
$case_inst setPlacementStatus PLACED
$case_inst swapMaster [[ord::get_db] findMaster [string map {SDFHx1 SDFHx2} [[$case_inst getMaster] getName]]]
$case_inst setPlacementStatus $case_status
puts "spare_cell_unfixed: $case_tie [[$block findInst $case_tie] getPlacementStatus],\
      $case_flop [[$case_inst getMaster] getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list status $case_tie] in $::faulted
      && [list master $case_flop] in $::faulted} {
    puts "spare_cell_unfixed: PASS, the check failed on $case_tie and $case_flop"
    exit 0
  }
  puts "spare_cell_unfixed: FAIL, the check stopped for another reason or missed one cell: $message"
  exit 1
}
puts "spare_cell_unfixed: FAIL, the check passed an unfixed tie and a resized flip-flop"
exit 1
