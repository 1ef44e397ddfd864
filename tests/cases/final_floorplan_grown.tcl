# Final floorplan check on a grown design

# Add cells worth a tenth of the core to the final layout; with fill and
# decap left out, the check must still stop with FLW-1033 on utilization
read_db $::env(IN_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.1 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master test_growth_$i
}
puts "final_floorplan_grown: added $count [$master getName] cells"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_final_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "utilization" in $::faults} {
    puts "final_floorplan_grown: PASS, the check failed on the utilization"
    exit 0
  }
  puts "final_floorplan_grown: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "final_floorplan_grown: FAIL, the check passed a design over the placement density"
exit 1
