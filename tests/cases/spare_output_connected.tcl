# Spare cell check on a connected output

# Connect the output of a logic cell of group 4 to a new buffer; the check
# must then stop with FLW-1320 on that cell
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match spare_g04_* $name] && ![regexp {_(tie|flop)_} $name]} {
    set case_cell $name
    break
  }
}
if {$case_cell eq ""} {
  puts "spare_output_connected: FAIL, group 4 has no logic cell"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_output_connected: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list output $case_cell] in $::faulted} {
  puts "spare_output_connected: FAIL, $case_cell is at fault before the change"
  exit 1
}

# Drive a buffer from the cell's output, lifting dont_touch for the edit
# alone as an ECO would
set case_inst [$block findInst $case_cell]
set case_net [odb::dbNet_create $block test_spare_output]
$case_inst setDoNotTouch 0
foreach iterm [$case_inst getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $case_net
  }
}
$case_inst setDoNotTouch 1
set case_load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] test_spare_load]
[$case_load findITerm A] connect $case_net
puts "spare_output_connected: $case_cell drives test_spare_load/A"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list output $case_cell] in $::faulted} {
    puts "spare_output_connected: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_output_connected: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_output_connected: FAIL, the check passed a spare output with a load"
exit 1
