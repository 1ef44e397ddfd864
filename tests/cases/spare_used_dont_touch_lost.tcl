# Spare cell check on a used spare without dont_touch

# Use AND2x2 spare_g13_and2x2_5 as an ECO would, with A and B on two reply
# register nets and Y on a new net, and write a used list that says so,
# after the layout's own list if it has one. The check must pass that
# layout. Then leave dont_touch off the spare, as an ECO that forgot to set
# it again would; the check must stop with FLW-1320 on the spare.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g13_and2x2_5
set case_list $::env(CASE_DIR)/spare_used_dont_touch_lost.tsv
set case_inst [$block findInst $case_cell]
set case_tie [[[$block findInst spare_g13_tie_logic] findITerm L] getNet]
# Keep the lines of the layout's own used list, if it has one
set case_kept {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  set case_kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(#.*)?$}]
  close $channel
}
if {[lsearch -glob $case_kept "$case_cell\t*"] >= 0} {
  puts "spare_used_dont_touch_lost: FAIL, the layout's own list already uses $case_cell"
  exit 1
}
foreach case_name {_00050_ _00051_} {
  if {[$block findNet $case_name] eq "NULL"} {
    puts "spare_used_dont_touch_lost: FAIL, the layout has no net $case_name"
    exit 1
  }
}

# Wire the spare, lifting dont_touch for the edit, and write its list
$case_inst setDoNotTouch 0
$case_tie setDoNotTouch 0
foreach {case_pin case_name} {A _00050_ B _00051_} {
  [$case_inst findITerm $case_pin] disconnect
  [$case_inst findITerm $case_pin] connect [$block findNet $case_name]
}
[$case_inst findITerm Y] connect [odb::dbNet_create $block case_command_all]
$case_tie setDoNotTouch 1
$case_inst setDoNotTouch 1
file mkdir $::env(CASE_DIR)
set channel [open $case_list w]
puts $channel "# Used spares of the spare_used_dont_touch_lost case"
puts $channel [join [concat $case_kept [list [join [list $case_cell case command_all AND2x2 A=_00050_ B=_00051_ \
                                                  Y=case_command_all] \t]]] \n]
close $channel
set ::env(USED_SPARES) $case_list
puts "spare_used_dont_touch_lost: $case_cell wired as $case_list says, dont_touch [$case_inst isDoNotTouch]"

# Run the check on the layout as its list says
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  puts "spare_used_dont_touch_lost: FAIL, the check failed the spare wired as listed: $message"
  exit 1
}
puts "spare_used_dont_touch_lost: the check passed $case_cell wired as listed"

$case_inst setDoNotTouch 0
puts "spare_used_dont_touch_lost: dont_touch lifted from $case_cell and left off"
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list dont_touch $case_cell] in $::faulted} {
    puts "spare_used_dont_touch_lost: PASS, the check failed on $case_cell"
    exit 0
  }
  puts "spare_used_dont_touch_lost: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_used_dont_touch_lost: FAIL, the check passed a used spare without dont_touch"
exit 1
