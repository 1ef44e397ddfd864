# Floorplan check on a flipped register file

# Mirror the first register file about its vertical axis, so that its pins
# face east; the check must then stop with FLW-1033
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus LOCKED
puts "floorplan_macro_flipped: mirrored [$inst getName] to MY"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "orientation" in $::faults} {
    puts "floorplan_macro_flipped: PASS, the check failed on the orientation"
    exit 0
  }
  puts "floorplan_macro_flipped: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_macro_flipped: FAIL, the check passed a flipped register file"
exit 1
