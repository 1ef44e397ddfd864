# Spare cell check on a gated flip-flop clock

# Move CLK of flip-flop 0 of group 3 to the gated clock of a clock gate; the
# check must then stop with FLW-1320 on that flip-flop
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g03_flop_0
set case_gated ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set case_gated [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$case_gated eq ""} {
  puts "spare_flop_clock_gated: FAIL, no clock gate with a gated clock found"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_flop_clock_gated: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list clock $case_cell] in $::faulted} {
  puts "spare_flop_clock_gated: FAIL, $case_cell is at fault before the change"
  exit 1
}

set case_pin [[$block findInst $case_cell] findITerm CLK]
$case_pin disconnect
$case_pin connect $case_gated
puts "spare_flop_clock_gated: $case_cell/CLK moved to [$case_gated getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list clock $case_cell] in $::faulted} {
    puts "spare_flop_clock_gated: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_flop_clock_gated: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_flop_clock_gated: FAIL, the check passed a spare flip-flop on a gated clock"
exit 1
