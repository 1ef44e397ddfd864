# Spare cell check on a used spare wired other than its list says

# Use OR4x1 spare_g12_or4x1_7 as an ECO would, with A, B and C on three
# reply register nets, Y on a new net and D left on the group's logic tie,
# and write a used list that says so, after the layout's own list if it has
# one. The check must pass that layout. Then move B to another net, and in a
# second run D off the tie; the check must stop with FLW-1320 on the spare
# each time.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_cell spare_g12_or4x1_7
set case_list $::env(CASE_DIR)/spare_used_miswired.tsv
set case_inst [$block findInst $case_cell]
set case_tie [[[$block findInst spare_g12_tie_logic] findITerm L] getNet]
set case_nets [dict create A _00263_ B _00049_ C _00046_]

# Keep the lines of the layout's own used list, if it has one
set case_kept {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  set case_kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(#.*)?$}]
  close $channel
}
if {[lsearch -glob $case_kept "$case_cell\t*"] >= 0} {
  puts "spare_used_miswired: FAIL, the layout's own list already uses $case_cell"
  exit 1
}
foreach case_name [concat [dict values $case_nets] _00047_ _00048_] {
  if {[$block findNet $case_name] eq "NULL"} {
    puts "spare_used_miswired: FAIL, the layout has no net $case_name"
    exit 1
  }
}

# Move a pin of the spare, lifting dont_touch for the edit alone
proc move_pin {pin net} {
  $::case_inst setDoNotTouch 0
  $::case_tie setDoNotTouch 0
  set iterm [$::case_inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $::case_tie setDoNotTouch 1
  $::case_inst setDoNotTouch 1
}

# Wire the spare and write its list
dict for {case_pin case_name} $case_nets {
  move_pin $case_pin [$block findNet $case_name]
}
set case_output [odb::dbNet_create $block case_read_other]
move_pin Y $case_output
file mkdir $::env(CASE_DIR)
set channel [open $case_list w]
puts $channel "# Used spares of the spare_used_miswired case"
puts $channel [join [concat $case_kept [list [join [list $case_cell case read_other OR4x1 A=_00263_ B=_00049_ \
                                                  C=_00046_ Y=case_read_other] \t]]] \n]
close $channel
set ::env(USED_SPARES) $case_list
puts "spare_used_miswired: $case_cell wired as $case_list says"

# Run the check on the layout as its list says
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  puts "spare_used_miswired: FAIL, the check failed the spare wired as listed: $message"
  exit 1
}
puts "spare_used_miswired: the check passed $case_cell wired as listed"

# Move B to another reply register net
move_pin B [$block findNet _00047_]
puts "spare_used_miswired: $case_cell/B moved to _00047_, listed on _00049_"
if {![catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  puts "spare_used_miswired: FAIL, the check passed $case_cell/B on a net other than the list's"
  exit 1
}
if {![string match *FLW-1320* $message] || [list used_pin $case_cell] ni $::faulted} {
  puts "spare_used_miswired: FAIL, the check stopped for another reason: $message"
  exit 1
}
move_pin B [$block findNet _00049_]

# Move D, which the list leaves on the tie, to a reply register net
move_pin D [$block findNet _00048_]
puts "spare_used_miswired: $case_cell/D moved off the tie to _00048_"
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list used_pin $case_cell] in $::faulted} {
    puts "spare_used_miswired: PASS, the check failed on $case_cell with B and then D off the list"
    exit 0
  }
  puts "spare_used_miswired: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "spare_used_miswired: FAIL, the check passed $case_cell/D off the tie and out of the list"
exit 1
