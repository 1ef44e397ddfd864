# Spare cell check on a sites file that disagrees with the layout

# Write a copy of the sites file in which a logic cell of group 8 sits one
# site west of where it is placed and group 17's centre lies 1 um north of
# its cells' mean, and check the unchanged layout against it; the check must
# then stop with FLW-1320 on that cell and that group
read_db $::env(IN_DB)
set case_sites $::env(SPARE_SITES)
set case_copy $::env(CASE_DIR)/spare_sites_disagree.tsv
set case_group spare_g17

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message] && ![string match *FLW-1320* $message]} {
  puts "spare_sites_disagree: FAIL, the check stopped before the change: $message"
  exit 1
}

# Shift the first logic cell of group 8 and the centre of group 17
file mkdir $::env(CASE_DIR)
set input [open $case_sites]
set output [open $case_copy w]
set case_cell ""
set case_moved 0
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {$case_cell eq "" && [string match spare_g08_* [lindex $fields 0]]
      && ![regexp {_(tie|flop)_} [lindex $fields 0]]} {
    set case_cell [lindex $fields 0]
    lset fields 1 [expr {[lindex $fields 1] - round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  if {[lindex $fields 0] eq "#group" && [lindex $fields 1] eq $case_group} {
    lset fields 4 [format %.3f [expr {[lindex $fields 4] + 1.0}]]
    set case_moved 1
  }
  puts $output [join $fields \t]
}
close $input
close $output
if {$case_cell eq "" || !$case_moved} {
  puts "spare_sites_disagree: FAIL, the sites file has no logic cell of group 8 or no line of $case_group"
  exit 1
}
if {[list site $case_cell] in $::faulted || [list record $case_group] in $::faulted} {
  puts "spare_sites_disagree: FAIL, $case_cell or $case_group is at fault before the change"
  exit 1
}
puts "spare_sites_disagree: $case_cell one site west and $case_group 1 um north in $case_copy"

set ::env(SPARE_SITES) $case_copy
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list site $case_cell] in $::faulted
      && [list record $case_group] in $::faulted} {
    puts "spare_sites_disagree: PASS, the check failed on $case_cell and $case_group"
    exit 0
  }
  puts "spare_sites_disagree: FAIL, the check stopped for another reason or missed one: $message"
  exit 1
}
puts "spare_sites_disagree: FAIL, the check passed a sites file that disagrees with the layout"
exit 1
