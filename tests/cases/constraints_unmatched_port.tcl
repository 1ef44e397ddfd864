# Constraint check on a misspelt port pattern

# Name the status ports status_* in place of st_*; the check must then stop
# with FLW-1012, since those constraints match nothing
read_db $::env(IN_DB)
set in [open $::env(LAYOUT_SCRIPTS)/../constraints/func.sdc]
set text [string map {{get_ports st_*} {get_ports status_*}} [read $in]]
close $in
file mkdir $::env(CASE_DIR)
set ::env(SDC) $::env(CASE_DIR)/unmatched_port.sdc
set out [open $::env(SDC) w]
puts -nonewline $out $text
close $out
puts "constraints_unmatched_port: wrote $::env(SDC) with status_* for st_*"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_constraints.tcl} message]} {
  if {[string match *FLW-1012* $message]} {
    puts "constraints_unmatched_port: PASS, the check failed on the unmatched pattern"
    exit 0
  }
  puts "constraints_unmatched_port: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "constraints_unmatched_port: FAIL, the check passed a pattern that matches nothing"
exit 1
