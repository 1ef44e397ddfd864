# Spare cell check on the patch table's registers

# Check the unchanged layout against three patch tables. The first has a
# root line for each ERRORS bit, one for a clock gate and one line of each
# other kind, and the check must pass it with 32 registers served. The
# second has a line of an unknown kind, on which the check must stop with
# FLW-1326. The third names a register that the layout lacks, on which it
# must stop with FLW-1320.
read_db $::env(IN_DB)
set case_table $::env(CASE_DIR)/spare_patch_table.tsv
set case_missing {u_config.counter[12][0]$_DFFE_PP_}
set case_lines {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend case_lines [join [list root "u_config.counter\[9\]\[$bit\]\$_DFFE_PP_" D \
                              "u_config.counter\[9\]\[$bit\]\$_DFFE_PP_"] \t]
}
lappend case_lines [join {root clockgate$_959 ENA {u_config.counter[9][0]$_DFFE_PP_}} \t] \
  [join {boundary _00263_ u_config.reply_valid inverted} \t] \
  [join {gate command_any NAND2x1 A=base:_00051_ B=base:_00050_ Y=new:command_any} \t] \
  [join {rewire _47796_ B new:command_any} \t]

proc write_table {lines} {
  set channel [open $::case_table w]
  puts $channel "# Patch table of the spare_patch_table case"
  puts $channel [join $lines \n]
  close $channel
}

# Run the check on the first table
file mkdir $::env(CASE_DIR)
set ::env(ECO_PATCH) $case_table
write_table $case_lines
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  puts "spare_patch_table: FAIL, the check failed the good table: $message"
  exit 1
}
if {[dict get $::counts served] != 32} {
  puts "spare_patch_table: FAIL, the check served [dict get $::counts served] registers, not 32"
  exit 1
}
puts "spare_patch_table: the check passed the good table, 32 registers served"

# Misname the gate line's kind
write_table [lreplace $case_lines end-1 end-1 [string map {gate gates} [lindex $case_lines end-1]]]
if {![catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  puts "spare_patch_table: FAIL, the check passed a line of kind gates"
  exit 1
}
if {![string match *FLW-1326* $message]} {
  puts "spare_patch_table: FAIL, the check stopped on the unknown kind for another reason: $message"
  exit 1
}
puts "spare_patch_table: the check stopped on a line of kind gates: $message"

# Name a register that the layout lacks
write_table [concat $case_lines [list [join [list root $case_missing D $case_missing] \t]]]
set ::faulted {}
if {[catch {source $::env(LAYOUT_SCRIPTS)/check_spares.tcl} message]} {
  if {[string match *FLW-1320* $message] && [list served $case_missing] in $::faulted} {
    puts "spare_patch_table: PASS, the check failed on the kind gates and on $case_missing"
    exit 0
  }
  puts "spare_patch_table: FAIL, the check stopped on $case_missing for another reason: $message"
  exit 1
}
puts "spare_patch_table: FAIL, the check passed a table that names $case_missing"
exit 1
