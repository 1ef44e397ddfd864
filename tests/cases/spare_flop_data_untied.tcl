# Spare cell check on a flip-flop with D off its tie

# Move D of flip-flop 3 of group 16 from the group's flip-flop tie to the net
# of rst_n; the check must then stop with FLW-1320 on that flip-flop
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g16_flop_3

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_flop_data_untied: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list data $case_cell] in $::faulted} {
  puts "spare_flop_data_untied: FAIL, $case_cell is at fault before the change"
  exit 1
}

set case_pin [[$block findInst $case_cell] findITerm D]
$case_pin disconnect
$case_pin connect [[$block findBTerm rst_n] getNet]
puts "spare_flop_data_untied: $case_cell/D moved to the net of rst_n"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list data $case_cell] in $::faulted} {
    puts "spare_flop_data_untied: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_flop_data_untied: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_flop_data_untied: FAIL, the check passed a spare flip-flop with D on rst_n"
exit 1
