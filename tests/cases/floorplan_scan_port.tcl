# Floorplan check on a missing scan output

# Remove the port scan_out[15], leaving 15 chains out; the check must then
# stop with FLW-1033
read_db $::env(IN_DB)
set block [ord::get_db_block]
odb::dbBTerm_destroy [$block findBTerm {scan_out[15]}]
puts "floorplan_scan_port: removed scan_out\[15\]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "scan" in $::faults} {
    puts "floorplan_scan_port: PASS, the check failed on the missing scan output"
    exit 0
  }
  puts "floorplan_scan_port: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_scan_port: FAIL, the check passed 15 scan outputs"
exit 1
