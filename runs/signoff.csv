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
tamarack_zc-eco1,bench_lanes,8
tamarack_zc-eco1,bench_samples_per_kcycle,7675
tamarack_zc-eco1,cell_area_um2,8269.6
tamarack_zc-eco1,cell_power_mw,16.2151
tamarack_zc-eco1,core_area_um2,19349.8
tamarack_zc-eco1,die_area_um2,20596.7
tamarack_zc-eco1,excepted_endpoints,0
tamarack_zc-eco1,exceptions,2
tamarack_zc-eco1,hold_slack_ns,0.010801
tamarack_zc-eco1,lane_throughput_pct,95.9375
tamarack_zc-eco1,period_ns,1
tamarack_zc-eco1,power_mw,58.3187
tamarack_zc-eco1,setup_slack_ns,0.034193
tamarack_zc-eco1,synth_cells,41357
tamarack_zc-eco1,timed_endpoints,47614
tamarack_zc-eco1,wire_length_um,665518
