# Pin groups centred on the lanes of the wide outline

# Centre the west edge's lane groups on lanes 14.1 um tall (the wide
# outline's core, y 2.16 to 115.02 um) as the base does, without moving
# them clear of the middle group: the check must then stop with FLW-902.
# Moved clear as the pin script moves them, the same groups must pass.
read_db $::env(IN_DB)
source $::env(LAYOUT_SCRIPTS)/pin_groups.tcl
set block [ord::get_db_block]

# Count the ports of each group as the pin script groups them
proc count_ports {pattern} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  return $count
}
set lane_count [expr {[count_ports dw_depth*] / 8 + [count_ports scan_in*] / 8}]
set north [expr {[count_ports dw_plane_z*] + [count_ports dw_op*] + 4 + [count_ports dw_slot*] \
                   + [count_ports dw_block*] + [count_ports dw_mask*]}]
set south [expr {[count_ports dw_plane_dx*] + [count_ports dw_plane_dy*]}]
set middle_count [expr {$north + 1 + $south}]
set pitch 0.144
set core_ly 2.16
set core_uy 115.02
set middle_centre [expr {($core_ly + $core_uy) / 2 - ($south - $north) * $pitch / 2}]
puts "pin_place_overlap: lanes of $lane_count pins, middle group of $middle_count pins at y = [format %.2f $middle_centre] um"

set centred {}
set moved {}
for {set k 0} {$k < 8} {incr k} {
  set centre [expr {$core_uy - ($k + 0.5) * ($core_uy - $core_ly) / 8}]
  lappend centred [list "lane $k" $lane_count $centre]
  lappend moved [list "lane $k" $lane_count [pin_group_clear $lane_count $centre $middle_count $middle_centre $pitch]]
}
lappend centred [list middle $middle_count $middle_centre]
lappend moved [list middle $middle_count $middle_centre]

if {[catch {pin_groups_check west $moved $pitch 0 117.18} message]} {
  puts "pin_place_overlap: FAIL, the moved groups overlap: $message"
  exit 1
}
if {[catch {pin_groups_check west $centred $pitch 0 117.18} message]} {
  if {[string match *FLW-0902* $message] || [string match *FLW-902* $message]} {
    puts "pin_place_overlap: PASS, centred groups failed ($message) and moved groups passed"
    exit 0
  }
  puts "pin_place_overlap: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "pin_place_overlap: FAIL, the check passed centred groups that overlap"
exit 1
