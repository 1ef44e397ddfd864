# Constraint check on unconstrained outputs

# Leave out the status port delays; the check must then stop with FLW-1013,
# since the st_* outputs become unconstrained endpoints
read_db $::env(IN_DB)
set in [open $::env(LAYOUT_SCRIPTS)/../constraints/func.sdc]
set lines [split [read $in] \n]
close $in
file mkdir $::env(CASE_DIR)
set ::env(SDC) $::env(CASE_DIR)/unconstrained.sdc
set out [open $::env(SDC) w]
set dropped 0
foreach line $lines {
  if {[string match {*get_ports st_\**} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $out
puts "constraints_unconstrained: wrote $::env(SDC) without its $dropped st_* delays"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_constraints.tcl} message]} {
  if {[string match *FLW-1013* $message]} {
    puts "constraints_unconstrained: PASS, the check failed on the unconstrained outputs"
    exit 0
  }
  puts "constraints_unconstrained: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "constraints_unconstrained: FAIL, the check passed unconstrained outputs"
exit 1
