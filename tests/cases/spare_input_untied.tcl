# Spare cell check on an untied input

# Move the first input of a logic cell of group 10 from its tie to the net
# of rst_n, lifting dont_touch for the edit alone; the check must then stop
# with FLW-1320 on that cell
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match spare_g10_* $name] && ![regexp {_(tie|flop)_} $name]} {
    set case_cell $name
    break
  }
}
if {$case_cell eq ""} {
  puts "spare_input_untied: FAIL, group 10 has no logic cell"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_input_untied: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list input $case_cell] in $::faulted} {
  puts "spare_input_untied: FAIL, $case_cell is at fault before the change"
  exit 1
}

set case_inst [$block findInst $case_cell]
set case_pin ""
foreach iterm [$case_inst getITerms] {
  if {[$iterm isInputSignal] && $case_pin eq ""} {
    set case_pin $iterm
  }
}
set case_tie [$case_pin getNet]
$case_inst setDoNotTouch 0
$case_tie setDoNotTouch 0
$case_pin disconnect
$case_pin connect [[$block findBTerm rst_n] getNet]
$case_tie setDoNotTouch 1
$case_inst setDoNotTouch 1
puts "spare_input_untied: $case_cell/[[$case_pin getMTerm] getName] moved to the net of rst_n"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list input $case_cell] in $::faulted} {
    puts "spare_input_untied: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_input_untied: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_input_untied: FAIL, the check passed a spare input on rst_n"
exit 1
