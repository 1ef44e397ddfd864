# Input reach check on a moved input pin

# Move the pin of dw_depth[0] 60 um along the west edge of the final layout;
# the check must then stop with FLW-1220 on that input. It runs once before
# the move as well, because the layout may fail it on other inputs, and the
# case must see dw_depth[0] pass there first.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set moved_port {dw_depth[0]}

# Run the check on the layout as it is
set ::fault_ports {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_input_reach.tcl} message] && ![string match *FLW-1220* $message]} {
  puts "input_reach_moved_pin: FAIL, the check stopped before the move: $message"
  exit 1
}
if {$moved_port in $::fault_ports} {
  puts "input_reach_moved_pin: FAIL, $moved_port is at fault before the move"
  exit 1
}

# Move the pin 60 um north, or south where the die ends first. The check
# leaves its own variables behind, so the case keeps names apart from them.
set shift [expr {round(60 * [$block getDbUnitsPerMicron])}]
set pin [lindex [[$block findBTerm $moved_port] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
if {[$box yMax] + $shift > [[$block getDieArea] yMax]} {
  set shift [expr {-$shift}]
}
set layer [$box getTechLayer]
set coords [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$coords
puts [format "input_reach_moved_pin: moved %s by %.1f um along the west edge" $moved_port [expr {double($shift) / [$block getDbUnitsPerMicron]}]]

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_input_reach.tcl} message]} {
  if {[string match *FLW-1220* $message] && $moved_port in $::fault_ports} {
    puts "input_reach_moved_pin: PASS, the check failed on $moved_port"
    exit 0
  }
  puts "input_reach_moved_pin: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "input_reach_moved_pin: FAIL, the check passed $moved_port 60 um from its register"
exit 1
