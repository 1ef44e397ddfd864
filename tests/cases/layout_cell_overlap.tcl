# Layout check on overlapping cells

# Move one logic cell onto another; the check must then stop with FLW-1024
read_db $::env(IN_DB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    lappend cells $inst
    if {[llength $cells] == 2} {
      break
    }
  }
}
lassign $cells moved fixed
lassign [$fixed getLocation] x y
$moved setLocation $x $y
puts "layout_cell_overlap: moved [$moved getName] onto [$fixed getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_layout.tcl} message]} {
  if {[string match *FLW-1024* $message]} {
    puts "layout_cell_overlap: PASS, the check failed on the overlap"
    exit 0
  }
  puts "layout_cell_overlap: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "layout_cell_overlap: FAIL, the check passed overlapping cells"
exit 1
