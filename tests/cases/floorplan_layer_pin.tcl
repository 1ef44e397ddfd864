# Floorplan check on a signal pin on M8

# Move the pin of l2_valid from M4 to M8; the check must then stop with FLW-1033
read_db $::env(IN_DB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm l2_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M8] $x1 $y1 $x2 $y2
puts "floorplan_layer_pin: moved the pin of l2_valid to M8"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "layers" in $::faults} {
    puts "floorplan_layer_pin: PASS, the check failed on the pin layer"
    exit 0
  }
  puts "floorplan_layer_pin: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_layer_pin: FAIL, the check passed a signal pin on M8"
exit 1
