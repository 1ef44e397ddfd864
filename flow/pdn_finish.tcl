# Power grid checks

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Check that each supply net is one piece
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Check that nothing landed in the M7 reserve
source $::env(LAYOUT_SCRIPTS)/check_reserve.tcl
