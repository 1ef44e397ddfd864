# Floorplan check on a scan input on the east edge

# Move the pin of scan_in[0] to the east edge; the check must then stop
# with FLW-1033
read_db $::env(IN_DB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {scan_in[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die_east [[$block getDieArea] xMax]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$die_east - $width}] $y $die_east [expr {$y + $height}]
puts "floorplan_pin_side: moved scan_in\[0\] to the east edge"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "pins" in $::faults} {
    puts "floorplan_pin_side: PASS, the check failed on the pin side"
    exit 0
  }
  puts "floorplan_pin_side: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_pin_side: FAIL, the check passed a scan input on the east edge"
exit 1
