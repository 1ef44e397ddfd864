# Layout check on a cell off its ground net

# Take the VSS pin of one logic cell off VSS; the check must then stop
# with FLW-1022
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VSS] ne "NULL"} {
    break
  }
}
[$inst findITerm VSS] disconnect
puts "layout_supply_pin: took [$inst getName]/VSS off VSS"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_layout.tcl} message]} {
  if {[string match *FLW-1022* $message]} {
    puts "layout_supply_pin: PASS, the check failed on the loose supply pin"
    exit 0
  }
  puts "layout_supply_pin: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "layout_supply_pin: FAIL, the check passed a loose supply pin"
exit 1
