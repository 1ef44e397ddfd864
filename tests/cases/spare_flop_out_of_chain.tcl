# Spare cell check on a flip-flop out of its chain

# Take flip-flop 1 of group 12 out of its chain: what its QN fed moves to
# the net on its SI, and its SI goes to the group's flip-flop tie. The chain
# file still lists it, so the check must stop with FLW-1320 on it.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g12_flop_1

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_flop_out_of_chain: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list chain $case_cell] in $::faulted} {
  puts "spare_flop_out_of_chain: FAIL, $case_cell is at fault before the change"
  exit 1
}

# Close the chain around the flip-flop
set case_inst [$block findInst $case_cell]
set case_in [[$case_inst findITerm SI] getNet]
set case_out [[$case_inst findITerm QN] getNet]
set case_moved 0
foreach iterm [$case_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $case_in
    incr case_moved
  }
}
[$case_inst findITerm SI] disconnect
[$case_inst findITerm SI] connect [[[$block findInst spare_g12_tie_flop] findITerm L] getNet]
puts "spare_flop_out_of_chain: $case_moved loads of $case_cell/QN moved to [$case_in getName], SI tied"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list chain $case_cell] in $::faulted} {
    puts "spare_flop_out_of_chain: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_flop_out_of_chain: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_flop_out_of_chain: FAIL, the check passed a spare flip-flop taken out of its chain"
exit 1
