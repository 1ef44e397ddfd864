# Pin placement with a port of no group

# Add an input port that the pin plan does not know; the placement must then
# stop with FLW-901
read_db $::env(IN_DB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block test_port]
set port [odb::dbBTerm_create $net test_port]
$port setIoType INPUT
puts "pin_place_extra_port: added input port test_port"

if {[catch {source $::env(LAYOUT_SCRIPTS)/pin_place.tcl} message]} {
  if {[string match *FLW-0901* $message] || [string match *FLW-901* $message]} {
    puts "pin_place_extra_port: PASS, the placement failed on the extra port"
    exit 0
  }
  puts "pin_place_extra_port: FAIL, the placement stopped for another reason: $message"
  exit 1
}
puts "pin_place_extra_port: FAIL, the placement passed an extra port"
exit 1
