# Spare cell check on a flip-flop off scan_en

# Move SE of flip-flop 2 of group 9 from the scan_en tree to the group's
# flip-flop tie; the check must then stop with FLW-1320 on that flip-flop
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g09_flop_2

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_flop_off_scan_en: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list scan_enable $case_cell] in $::faulted} {
  puts "spare_flop_off_scan_en: FAIL, $case_cell is at fault before the change"
  exit 1
}

# Tie SE low
set case_pin [[$block findInst $case_cell] findITerm SE]
set case_tie [[[$block findInst spare_g09_tie_flop] findITerm L] getNet]
$case_pin disconnect
$case_pin connect $case_tie
puts "spare_flop_off_scan_en: $case_cell/SE moved to [$case_tie getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list scan_enable $case_cell] in $::faulted} {
    puts "spare_flop_off_scan_en: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_flop_off_scan_en: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_flop_off_scan_en: FAIL, the check passed a spare flip-flop with SE tied low"
exit 1
