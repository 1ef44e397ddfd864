# Global route finish

# Repair the scan enable tree on the global routes. The functional case
# analysis makes scan_en a constant, which repair leaves alone, but
# sign-off holds its pins to the slew limit in both modes: on the first
# routed layout a buffer drove 32 of them over 245 um, 5 ps over the limit.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
