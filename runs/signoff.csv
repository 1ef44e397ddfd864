name,figure,value
tamarack_zc,bench_lanes,8
tamarack_zc,bench_samples_per_kcycle,7675
tamarack_zc,cell_area_um2,8302.61
tamarack_zc,cell_power_mw,16.5313
tamarack_zc,core_area_um2,19349.8
tamarack_zc,die_area_um2,20596.7
tamarack_zc,excepted_endpoints,0
tamarack_zc,exceptions,2
tamarack_zc,hold_slack_ns,0.012734
tamarack_zc,lane_throughput_pct,95.9375
tamarack_zc,period_ns,1
tamarack_zc,power_mw,58.6334
tamarack_zc,setup_slack_ns,0.037584
tamarack_zc,synth_cells,41357
tamarack_zc,timed_endpoints,47766
tamarack_zc,wire_length_um,638580
tamarack_zc-eco2,bench_lanes,8
tamarack_zc-eco2,bench_samples_per_kcycle,7675
tamarack_zc-eco2,cell_area_um2,8302.61
tamarack_zc-eco2,cell_power_mw,16.5318
tamarack_zc-eco2,core_area_um2,19349.8
tamarack_zc-eco2,die_area_um2,20596.7
tamarack_zc-eco2,excepted_endpoints,0
tamarack_zc-eco2,exceptions,2
tamarack_zc-eco2,hold_slack_ns,0.012721
tamarack_zc-eco2,lane_throughput_pct,95.9375
tamarack_zc-eco2,period_ns,1
tamarack_zc-eco2,power_mw,58.6338
tamarack_zc-eco2,setup_slack_ns,0.037586
tamarack_zc-eco2,synth_cells,40989
tamarack_zc-eco2,timed_endpoints,47766
tamarack_zc-eco2,wire_length_um,638668
