# Spare cell check on bad used spare lists

# Check the unchanged layout against three used lists: one that names a
# spare twice, one that names a spare that no group plans, and one with a
# line of four fields, each after the layout's own list if it has one. The
# check must stop on each, with FLW-1325 on the first and last and with
# FLW-1320 on the unplanned spare.
read_db $::env(IN_DB)
set case_list $::env(CASE_DIR)/spare_used_list_bad.tsv
set case_line [join {spare_g00_nand2x1_4 case command_any NAND2x1 A=_00051_ B=_00050_ Y=case_command_any} \t]
set case_unplanned spare_g00_nand2x1_19

# Keep the lines of the layout's own used list, if it has one
set case_kept {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  set case_kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(#.*)?$}]
  close $channel
}

# Run the check on the layout as it is
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  puts "spare_used_list_bad: FAIL, the check stopped before the change: $message"
  exit 1
}

# Write each list in turn and run the check on it
file mkdir $::env(CASE_DIR)
set ::env(USED_SPARES) $case_list
set case_failed {}
foreach {case_name case_lines case_code case_fault} [list \
    twice [list $case_line $case_line] FLW-1325 "" \
    unplanned [list [string map [list spare_g00_nand2x1_4 $case_unplanned] $case_line]] FLW-1320 \
      [list used_list $case_unplanned] \
    unparsed [list [join [lrange [split $case_line \t] 0 3] \t]] FLW-1325 ""] {
  set channel [open $case_list w]
  puts $channel "# Used spares of the spare_used_list_bad case, $case_name"
  puts $channel [join [concat $case_kept $case_lines] \n]
  close $channel
  set ::faulted {}
  if {![catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
    puts "spare_used_list_bad: the check passed the $case_name list"
    lappend case_failed $case_name
  } elseif {![string match *$case_code* $message] || ($case_fault ne "" && $case_fault ni $::faulted)} {
    puts "spare_used_list_bad: the check stopped on the $case_name list for another reason: $message"
    lappend case_failed $case_name
  } else {
    puts "spare_used_list_bad: the check stopped on the $case_name list: $message"
  }
}

if {[llength $case_failed] == 0} {
  puts "spare_used_list_bad: PASS, the check failed on all three lists"
  exit 0
}
puts "spare_used_list_bad: FAIL, the check did not fail as it should on the [join $case_failed {, }] list"
exit 1
