# Spare cell check on a register beyond the reach

# Move a register of the packer SPARE_REACH um east of the die's edge. The
# groups are placed so that no row site lies beyond the reach, so the
# register must leave the core to fail; the check must then stop with
# FLW-1320 on it.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && [string match u_packer.* [string map {\\ {}} [$inst getName]]]} {
    set case_inst $inst
    break
  }
}
if {$case_inst eq ""} {
  puts "spare_register_far: FAIL, no register of the packer found"
  exit 1
}
set case_cell [string map {\\ {}} [$case_inst getName]]

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_register_far: FAIL, the check stopped before the change: $message"
  exit 1
}
if {[list reach $case_cell] in $::faulted} {
  puts "spare_register_far: FAIL, $case_cell is at fault before the change"
  exit 1
}

lassign [$case_inst getLocation] case_x case_y
set case_east [expr {[[$block getDieArea] xMax] + round([setting SPARE_REACH] * [$block getDbUnitsPerMicron])}]
$case_inst setLocation $case_east $case_y
puts [format "spare_register_far: moved %s from x %.3f to %.3f um" $case_cell \
        [expr {double($case_x) / [$block getDbUnitsPerMicron]}] [expr {double($case_east) / [$block getDbUnitsPerMicron]}]]

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list reach $case_cell] in $::faulted} {
    puts "spare_register_far: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_register_far: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_register_far: FAIL, the check passed $case_cell beyond the reach"
exit 1
