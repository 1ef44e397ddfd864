# Global route probe

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Route on the flow's layers with the platform's adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(OUT_REPORT) -allow_congestion -verbose

# Time on the global routes
read_sdc $::env(SDC)
estimate_parasitics -global_routing
puts [format "Global route timing: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 10 -format end
