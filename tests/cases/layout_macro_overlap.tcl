# Layout check on overlapping register files

# Move the first register file half its height onto the second; the check
# must then stop with FLW-1021
read_db $::env(IN_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros moved fixed
lassign [$fixed getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + [[$fixed getMaster] getHeight] / 2}]
$moved setPlacementStatus LOCKED
puts "layout_macro_overlap: moved [$moved getName] onto [$fixed getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_layout.tcl} message]} {
  if {[string match *FLW-1021* $message]} {
    puts "layout_macro_overlap: PASS, the check failed on the overlap"
    exit 0
  }
  puts "layout_macro_overlap: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "layout_macro_overlap: FAIL, the check passed overlapping register files"
exit 1
