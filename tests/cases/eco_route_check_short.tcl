# Rule check around the changed nets on a spliced wire that shorts two nets

# Read the rewired layout and the spliced wiring
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
source $::env(LAYOUT_SCRIPTS)/eco_wiring.tcl
set wiring [eco_read_wiring $::env(WIRING)]

# Copy the first M2 segment of one changed net into the next net's wiring
set names [lsort [dict keys $wiring]]
set copied ""
foreach name $names {
  foreach path [dict get $wiring $name] {
    lassign $path layer taper items
    if {$layer eq "M2" && [llength $items] == 2 && [lindex $items 1 0] eq "point"} {
      set copied $path
      break
    }
  }
  if {$copied ne ""} {
    break
  }
}
if {$copied eq ""} {
  puts "eco_route_check_short: FAIL, no changed net has an M2 segment"
  exit 1
}
set victim [lindex $names [expr {([lsearch -exact $names $name] + 1) % [llength $names]}]]
dict lappend wiring $victim $copied
puts "eco_route_check_short: copied [lindex $copied 2] of $name into $victim"

# Put the wiring in and check the box, which must now hold a violation
dict for {net paths} $wiring {
  eco_put_wiring $block $net $paths
}
set box [eco_changed_box $block $::env(CHANGED) [expr {2 * [$block getDbUnitsPerMicron]}]]
set violations [eco_check_box $block $box $::env(OUT_DRC)]
if {$violations == 0} {
  puts "eco_route_check_short: FAIL, the check found no violation in $box"
  exit 1
}
puts "eco_route_check_short: PASS, the check found $violations violations"
