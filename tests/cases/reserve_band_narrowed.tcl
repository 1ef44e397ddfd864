# M7 reserve check on a narrowed band

# Cut the third M7 obstruction to half its width, which would let the router
# into the band; the routed check must then stop with FLW-1201
read_db $::env(IN_DB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] $obstruction]
  }
}
set obstruction [lindex [lsort -integer -index 0 $bands] 2 1]
set box [$obstruction getBBox]
set x1 [$box xMin]
set y1 [$box yMin]
set x2 [$box xMax]
set y2 [$box yMax]
odb::dbObstruction_destroy $obstruction
odb::dbObstruction_create $block $m7 $x1 $y1 [expr {($x1 + $x2) / 2}] $y2
puts "reserve_band_narrowed: cut the band at x = [expr {$x1 / 1000.0}] um to half its width"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_reserve_routed.tcl} message]} {
  if {[string match *FLW-1201* $message] && $faults > 0} {
    puts "reserve_band_narrowed: PASS, the check failed on the narrowed band"
    exit 0
  }
  puts "reserve_band_narrowed: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "reserve_band_narrowed: FAIL, the check passed a narrowed band"
exit 1
