# M7 reserve bands

# Bands that the reserve rule gives, as {x1 x2} in database units: 32 tracks
# in every 96 from the first M7 track of the die, each band reaching half a
# pitch beyond its outer tracks, over the whole height
proc reserve_bands {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    utl::error FLW 1200 "the layout has no M7 track grid"
  }
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set bands {}
  for {set x $origin} {$x < [$die xMax]} {incr x [expr {96 * $pitch}]} {
    lappend bands [list [expr {max([$die xMin], $x - $pitch / 2)}] \
                     [expr {min([$die xMax], $x + 31 * $pitch + $pitch / 2)}]]
  }
  return $bands
}
