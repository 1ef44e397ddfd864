# Global route finish

source $::env(LAYOUT_SCRIPTS)/plan.tcl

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

# Repair hold on the inputs that lie far from their first cell to a wider
# margin, by timing each against a minimum input delay earlier by its reach
# times INPUT_HOLD_PS_PER_UM. This stage's estimate overrates such a wire:
# dw_mask[0], 117 um from its port buffer, read 19.8 ps here and 1.9 ps
# once routed. Reading the constraints again afterwards restores the input
# delays and the case analysis on scan_en.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set far_inputs 0
foreach port [get_ports -filter "direction == input"] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  set reach [microns $reach]
  if {$reach > $::env(INPUT_HOLD_REACH)} {
    set_input_delay {*}$outside -min [expr {-$reach * $::env(INPUT_HOLD_PS_PER_UM)}] $port
    incr far_inputs
  }
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "Global route: %d inputs over %s um from their first cell repaired for hold, hold WNS now %.1f ps" \
        $far_inputs $::env(INPUT_HOLD_REACH) [worst_slack -min]]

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
