# Crossing count on over-full cuts

# Allow the crossing nets 1% of the usable tracks rather than 60%. With
# CROSSING_REPORT_ONLY=1 the count must only report, and without it the
# count must stop with FLW-1484 on its worst cut, whose ratio is above 1.
read_db $::env(IN_DB)
file mkdir $::env(CASE_DIR)
set ::env(OUT_TSV) $::env(CASE_DIR)/count_crossings_overfull.tsv
set ::env(CROSSING_LIMIT_PCT) 1
puts "count_crossings_overfull: limit set to 1% of the usable tracks"

# Report only
set ::env(CROSSING_REPORT_ONLY) 1
if {[catch {source $::env(LAYOUT_SCRIPTS)/count_crossings.tcl} message]} {
  puts "count_crossings_overfull: FAIL, the count stopped with CROSSING_REPORT_ONLY=1: $message"
  exit 1
}

# Judge the cuts
unset ::env(CROSSING_REPORT_ONLY)
unset worst

if {[catch {source $::env(LAYOUT_SCRIPTS)/count_crossings.tcl} message]} {
  if {[string match *FLW-1484* $message] && [info exists worst] && [lindex $worst end] > 1} {
    lassign $worst x total
    puts "count_crossings_overfull: PASS, the count failed on the cut at x = $x um ($total nets, ratio [lindex $worst end])"
    exit 0
  }
  puts "count_crossings_overfull: FAIL, the count stopped for another reason: $message"
  exit 1
}
puts "count_crossings_overfull: FAIL, the count passed cuts over 1% of their tracks"
exit 1
