# M7 reserve check on a strap in a band

# Add a short M7 supply strap inside the first reserve band; the check must
# then stop with FLW-932
read_db $::env(IN_DB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach obstruction [$block getObstructions] {
  set band [$obstruction getBBox]
  if {[$band getTechLayer] eq $m7} {
    break
  }
}
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set x [expr {([$band xMin] + [$band xMax]) / 2}]
set y [expr {([$band yMin] + [$band yMax]) / 2}]
odb::dbSBox_create $swire $m7 [expr {$x - 16}] [expr {$y - 500}] [expr {$x + 16}] [expr {$y + 500}] STRIPE
puts "reserve_violation: added an M7 VDD strap in the band at x = [expr {double($x) / [$block getDbUnitsPerMicron]}] um"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_reserve.tcl} message]} {
  if {[string match *FLW-0932* $message] || [string match *FLW-932* $message]} {
    puts "reserve_violation: PASS, the check failed on the strap in the band"
    exit 0
  }
  puts "reserve_violation: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "reserve_violation: FAIL, the check passed a strap in a band"
exit 1
