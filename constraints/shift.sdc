# Tamarack-ZC scan shift mode

# Core clock at the 200 MHz shift rate
create_clock -name core_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode holds the scan enable high, which puts every scan flip-flop on
# its SI input and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains: each scan_in[k] reaches the first flip-flop of chain k and
# the last one drives scan_out[k] through a buffer beside it
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable and functional ports, held at the same budget while shifting
set_input_delay {*}$outside -max 1000 [get_ports {scan_en rst_n dw_* l2_ready} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {scan_en rst_n dw_* l2_ready} -filter "direction == input"]
set_output_delay {*}$outside -max 1000 [get_ports {dw_ready l2_* st_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {dw_ready l2_* st_*} -filter "direction == output"]
