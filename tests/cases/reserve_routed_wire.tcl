# M7 reserve check on a signal wire in a band

# Route a short M7 wire for a new net down the middle of the second band;
# the routed check must then stop with FLW-1201
read_db $::env(IN_DB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
lassign [lindex [lsort -integer -index 0 $bands] 1] x1 x2
set x [expr {($x1 + $x2) / 2 / 64 * 64 + 16}]
set y [expr {[[$block getDieArea] yMax] / 2}]
set net [odb::dbNet_create $block test_band_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder end
puts "reserve_routed_wire: routed test_band_net on M7 at x = [expr {$x / 1000.0}] um"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_reserve_routed.tcl} message]} {
  if {[string match *FLW-1201* $message] && $inside > 0} {
    puts "reserve_routed_wire: PASS, the check failed on the wire in the band"
    exit 0
  }
  puts "reserve_routed_wire: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "reserve_routed_wire: FAIL, the check passed a wire in a band"
exit 1
