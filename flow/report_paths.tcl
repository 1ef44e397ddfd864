# Path families of a placed or globally routed layout

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Time the stage as the flow did: placement estimates with ideal clocks,
# or global routes with the built tree, whose mean arrival sets the port
# budgets
set stage $::env(PATH_STAGE)
if {$stage ni {place global_route}} {
  error "report_paths.tcl: PATH_STAGE must be place or global_route, not $stage"
}
if {$stage eq "global_route"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 0.10
  global_route
  estimate_parasitics -global_routing
}

# Repair slew and load first where the layout comes from global placement,
# as the flow does before setup repair
if {[info exists ::env(REPAIR_DESIGN)] && $::env(REPAIR_DESIGN)} {
  repair_design -slew_margin 20
}

# Every endpoint's slack up to the limit, one line each
set limit $::env(SLACK_LIMIT_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set out [open $::env(OUT_ENDPOINTS) w]
foreach end $ends {
  puts $out [format "%s\t%s\t%.2f" [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
    [expr {[$end slack] * 1e12}]]
}
close $out
puts [format "Paths: %d endpoints within %s ps of slack, worst %.1f ps" [llength $ends] $::env(SLACK_LIMIT_PS) \
  [worst_slack -max]]

# The worst paths point by point, for depth and wire delay
report_checks -path_delay max -group_path_count $::env(WORST_PATHS) -endpoint_path_count 1 -format json \
  > $::env(OUT_PATHS)
