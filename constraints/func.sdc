# Tamarack-ZC functional mode

# Core clock. The functional period in ps comes from CORE_PERIOD_PS, which
# each sign-off configuration's functional mode sets (909 for the 1.1 GHz
# grade, 1000 for the 1.0 GHz grade) and the Makefile sets to 909 for the
# flow, which builds the one layout of both grades at the shorter period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS, the functional period in ps, is not set"
}
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode holds the scan enable low, which keeps the scan flip-flops
# on their D inputs and the clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports l2_* -filter "direction == output"]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Depth-write input
set_input_delay {*}$outside -max 400 [get_ports dw_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports dw_* -filter "direction == input"]
set_output_delay {*}$outside -max 400 [get_ports dw_ready]
set_output_delay {*}$outside -min 0 [get_ports dw_ready]

# Reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# L2 atom link
set_input_delay {*}$outside -max 500 [get_ports l2_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_ready]
set_output_delay {*}$outside -max 500 [get_ports l2_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports l2_* -filter "direction == output"]

# Tile status
set_output_delay {*}$outside -max 450 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# Scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
