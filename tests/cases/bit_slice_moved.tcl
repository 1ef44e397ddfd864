# Bit-slice check on a moved register

# Move the first slice register four rows north of its site; the check must
# then stop with FLW-942
read_db $::env(IN_DB)
set block [ord::get_db_block]
set sites [open $::env(SITES)]
gets $sites line
close $sites
set inst [$block findInst [lindex [split $line \t] 0]]
lassign [$inst getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$inst setLocation $x [expr {$y + 4 * $row_height}]
puts "bit_slice_moved: moved [$inst getName] four rows north"

if {[catch {source $::env(LAYOUT_SCRIPTS)/bit_slice_check.tcl} message]} {
  if {[string match *FLW-0942* $message] || [string match *FLW-942* $message]} {
    puts "bit_slice_moved: PASS, the check failed on the moved register"
    exit 0
  }
  puts "bit_slice_moved: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "bit_slice_moved: FAIL, the check passed a moved register"
exit 1
