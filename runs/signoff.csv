name,figure,value
tamarack_zc,bench_lanes,8
tamarack_zc,bench_samples_per_kcycle,7675
tamarack_zc,cell_area_um2,8268.93
tamarack_zc,cell_power_mw,16.213
tamarack_zc,core_area_um2,19349.8
tamarack_zc,die_area_um2,20596.7
tamarack_zc,excepted_endpoints,0
tamarack_zc,exceptions,2
tamarack_zc,hold_slack_ns,0.010801
tamarack_zc,lane_throughput_pct,95.9375
tamarack_zc,period_ns,1
tamarack_zc,power_mw,58.3166
tamarack_zc,setup_slack_ns,0.034431
tamarack_zc,synth_cells,41254
tamarack_zc,timed_endpoints,47614
tamarack_zc,wire_length_um,664972
