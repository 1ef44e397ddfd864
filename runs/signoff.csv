name,figure,value
tamarack_zc,bench_lanes,8
tamarack_zc,bench_samples_per_kcycle,7675
tamarack_zc,cell_area_um2,8310.77
tamarack_zc,cell_power_mw,16.3009
tamarack_zc,core_area_um2,19349.8
tamarack_zc,die_area_um2,20596.7
tamarack_zc,excepted_endpoints,0
tamarack_zc,exceptions,2
tamarack_zc,hold_slack_ns,0.011672
tamarack_zc,lane_throughput_pct,95.9375
tamarack_zc,period_ns,1
tamarack_zc,power_mw,58.3996
tamarack_zc,setup_slack_ns,0.119106
tamarack_zc,synth_cells,41535
tamarack_zc,timed_endpoints,47766
tamarack_zc,wire_length_um,627370
tamarack_zc_1g1,bench_lanes,8
tamarack_zc_1g1,bench_samples_per_kcycle,7675
tamarack_zc_1g1,cell_area_um2,8310.77
tamarack_zc_1g1,cell_power_mw,17.9071
tamarack_zc_1g1,core_area_um2,19349.8
tamarack_zc_1g1,die_area_um2,20596.7
tamarack_zc_1g1,excepted_endpoints,0
tamarack_zc_1g1,exceptions,2
tamarack_zc_1g1,hold_slack_ns,0.011672
tamarack_zc_1g1,lane_throughput_pct,95.9375
tamarack_zc_1g1,period_ns,0.909
tamarack_zc_1g1,power_mw,62.064
tamarack_zc_1g1,setup_slack_ns,0.028106
tamarack_zc_1g1,synth_cells,41535
tamarack_zc_1g1,timed_endpoints,47766
tamarack_zc_1g1,wire_length_um,627370
tamarack_zc_wide,bench_lanes,8
tamarack_zc_wide,bench_samples_per_kcycle,7675
tamarack_zc_wide,cell_area_um2,8233.65
tamarack_zc_wide,cell_power_mw,15.8241
tamarack_zc_wide,core_area_um2,19349.8
tamarack_zc_wide,die_area_um2,20596.7
tamarack_zc_wide,excepted_endpoints,0
tamarack_zc_wide,exceptions,2
tamarack_zc_wide,hold_slack_ns,0.011787
tamarack_zc_wide,lane_throughput_pct,95.9375
tamarack_zc_wide,period_ns,1
tamarack_zc_wide,power_mw,57.9428
tamarack_zc_wide,setup_slack_ns,0.035309
tamarack_zc_wide,synth_cells,40989
tamarack_zc_wide,timed_endpoints,47766
tamarack_zc_wide,wire_length_um,608820
