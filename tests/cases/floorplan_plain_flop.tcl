# Floorplan check on a plain flip-flop

# Add a DFFHQN, which has no scan input; the check must then stop with FLW-1033
read_db $::env(IN_DB)
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] test_plain_flop
puts "floorplan_plain_flop: added flip-flop test_plain_flop"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "scan" in $::faults} {
    puts "floorplan_plain_flop: PASS, the check failed on the plain flip-flop"
    exit 0
  }
  puts "floorplan_plain_flop: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_plain_flop: FAIL, the check passed a plain flip-flop"
exit 1
