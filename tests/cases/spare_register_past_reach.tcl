# Spare cell check on registers just past the reach inside the die

# Move a register of the packer and the configuration unit's ERRORS bit 0 to
# the point of the die that lies nearest past SPARE_REACH from every group
# centre. No row site lies that far, so the point is under a register file
# or in its halo, but the register stays inside the die. The check must then
# stop with FLW-1320 on both registers.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set case_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && [string match u_packer.* [string map {\\ {}} [$inst getName]]]} {
    lappend case_cells [string map {\\ {}} [$inst getName]]
    break
  }
}
lappend case_cells {u_config.counter[9][0]$_DFFE_PP_}
if {[llength $case_cells] != 2 || [$block findInst [lindex $case_cells 1]] eq "NULL"} {
  puts "spare_register_past_reach: FAIL, no register of the packer or no ERRORS bit 0 found"
  exit 1
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_register_past_reach: FAIL, the check stopped before the change: $message"
  exit 1
}
foreach case_cell $case_cells {
  if {[list reach $case_cell] in $::faulted} {
    puts "spare_register_past_reach: FAIL, $case_cell is at fault before the change"
    exit 1
  }
}

# Find the point on a 0.5 um grid over the die whose distance to the
# nearest group centre is the least above the reach
set case_reach [setting SPARE_REACH]
set case_die [$block getDieArea]
set case_box [[$block findInst [lindex $case_cells 1]] getBBox]
set case_half_x [expr {([$case_box xMax] - [$case_box xMin]) / 2.0 / $dbu}]
set case_half_y [expr {([$case_box yMax] - [$case_box yMin]) / 2.0 / $dbu}]
set case_best 1e9
for {set case_x [expr {ceil($case_half_x)}]} {$case_x + $case_half_x <= [$case_die xMax] / double($dbu)} \
    {set case_x [expr {$case_x + 0.5}]} {
  for {set case_y [expr {ceil($case_half_y)}]} {$case_y + $case_half_y <= [$case_die yMax] / double($dbu)} \
      {set case_y [expr {$case_y + 0.5}]} {
    set case_nearest 1e9
    dict for {group centre} $::centres {
      lassign $centre centre_x centre_y
      set case_nearest [expr {min($case_nearest, abs($case_x - $centre_x) + abs($case_y - $centre_y))}]
    }
    if {$case_nearest > $case_reach + 0.05 && $case_nearest < $case_best} {
      set case_best $case_nearest
      set case_point [list $case_x $case_y]
    }
  }
}
if {$case_best > $case_reach + 1.0} {
  puts "spare_register_past_reach: FAIL, no point of the die lies within 1 um past the reach"
  exit 1
}

foreach case_cell $case_cells {
  set case_inst [$block findInst $case_cell]
  set case_box [$case_inst getBBox]
  lassign $case_point case_x case_y
  set case_left [expr {round($case_x * $dbu - ([$case_box xMax] - [$case_box xMin]) / 2.0)}]
  set case_bottom [expr {round($case_y * $dbu - ([$case_box yMax] - [$case_box yMin]) / 2.0)}]
  $case_inst setLocation $case_left $case_bottom
  set case_box [$case_inst getBBox]
  if {[$case_box xMin] < [$case_die xMin] || [$case_box xMax] > [$case_die xMax]
      || [$case_box yMin] < [$case_die yMin] || [$case_box yMax] > [$case_die yMax]} {
    puts "spare_register_past_reach: FAIL, $case_cell would leave the die"
    exit 1
  }
  puts [format "spare_register_past_reach: moved %s to centre (%.3f, %.3f) um, %.2f um from the nearest centre" \
          $case_cell $case_x $case_y $case_best]
}

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  set case_missed [lmap case_cell $case_cells { expr {[list reach $case_cell] in $::faulted ? [continue] : $case_cell} }]
  if {[string match *FLW-1320* $message] && [llength $case_missed] == 0} {
    puts "spare_register_past_reach: PASS, the check failed on [join $case_cells { and }]"
    exit 0
  }
  puts "spare_register_past_reach: FAIL, the check stopped for another reason or missed $case_missed: $message"
  exit 1
}
puts "spare_register_past_reach: FAIL, the check passed registers past the reach"
exit 1
