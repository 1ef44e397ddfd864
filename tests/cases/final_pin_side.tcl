# Final floorplan check on a status output on the west edge

# Move the pin of st_valid to the west edge of the final layout; the check
# must then stop with FLW-1033 on the pin sides
read_db $::env(IN_DB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm st_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y [$box yMin]
set height [expr {[$box yMax] - $y}]
set die_west [[$block getDieArea] xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $die_west $y [expr {$die_west + $width}] [expr {$y + $height}]
puts "final_pin_side: moved st_valid to the west edge"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_final_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "pins" in $::faults} {
    puts "final_pin_side: PASS, the check failed on the pin side"
    exit 0
  }
  puts "final_pin_side: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "final_pin_side: FAIL, the check passed a status output on the west edge"
exit 1
