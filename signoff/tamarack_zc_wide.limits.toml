# Tamarack-ZC sign-off limits, wide outline

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Functional ports: depth-write input and reset
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# L2 atom link
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Tile status
[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan shift at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ten SRAM macros as placed: six 128x64 and four 64x64
[[goal]]
figure = "macro_area_um2"
min = 2621.0
max = 2622.5

# Matcher lane count within its accepted range
[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# Sustained workload throughput, percent of one sample per lane per cycle
[[goal]]
figure = "lane_throughput_pct"
value = "bench_samples_per_kcycle / bench_lanes / 10"
min = 95

# Outline: 48% starting utilization of the first synthesis (9,318.6 um2 of
# cells and macros) on a die 1 tall to 1.5 wide
[[goal]]
figure = "die_area_um2"
min = 20400
max = 21100
