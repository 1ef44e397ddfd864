# Global route finish

# Repair the scan enable tree on the global routes. The functional case
# analysis makes scan_en a constant, which repair leaves alone, but
# sign-off holds its pins to the slew limit in both modes: on the first
# routed layout a buffer drove 32 of them over 245 um, 5 ps over the limit.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/congestion_before_detail.rpt
file delete -force $report
global_route -start_incremental
repair_design_helper

# Repair hold again after the scan enable buffers, with the constraints read
# anew, which restore the case analysis on scan_en
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts [format "Global route: hold repaired again, hold WNS now %.1f ps" [worst_slack -min]]

detailed_placement
global_route -end_incremental -congestion_report_file $report

# Count the overflow that detailed routing starts from. The router writes
# the report only when some gcell edge is over its adjusted capacity.
if {[file exists $report]} {
  set edges 0
  set tracks 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr edges
      incr tracks $over
    }
  }
  close $file
  puts "Global route: $edges gcell edges over the adjusted capacity by $tracks tracks before detailed routing"
} else {
  puts "Global route: no gcell edge over the adjusted capacity before detailed routing"
}

# Check the bit-slice registers and free them again
source $::env(LAYOUT_SCRIPTS)/bit_slice_release.tcl
