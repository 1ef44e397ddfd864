# Floorplan check on a cell in a halo

# Move one logic cell against the west side of the first register file,
# inside its halo; the check must then stop with FLW-1033
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    break
  }
}
set box [$macro getBBox]
$inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
puts "floorplan_keep_out: moved [$inst getName] against [$macro getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "keep-out" in $::faults} {
    puts "floorplan_keep_out: PASS, the check failed on the cell in the halo"
    exit 0
  }
  puts "floorplan_keep_out: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_keep_out: FAIL, the check passed a cell in a halo"
exit 1
