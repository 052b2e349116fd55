name,figure,value
merge,bench_arrival_window_end_ns,8686
merge,bench_arrival_window_start_ns,4423
merge,bench_merge_records_per_kcycle,1000
merge,cell_area_um2,7292.22
merge,core_area_um2,14652.1
merge,die_area_um2,14951.4
merge,excepted_endpoints,8
merge,exceptions,4
merge,hold_slack_ns,-0.006933
merge,max_delays_ns,3.32
merge,period_ns,1.06667
merge,power_mw,9.73286
merge,setup_slack_ns,-0.007027
merge,synth_cells,38197
merge,timed_endpoints,42890
merge,wire_length_um,269379
normalizer,bench_arrival_window_end_ns,8686
normalizer,bench_arrival_window_start_ns,4423
normalizer,bench_merge_records_per_kcycle,1000
normalizer,cell_area_um2,8085.27
normalizer,core_area_um2,20965.3
normalizer,die_area_um2,21182.8
normalizer,excepted_endpoints,8
normalizer,exceptions,4
normalizer,hold_slack_ns,-0.041521
normalizer,max_delays_ns,3.32
normalizer,period_ns,1.06667
normalizer,power_mw,66.9783
normalizer,setup_slack_ns,-0.011042
normalizer,synth_cells,51915
normalizer,timed_endpoints,35806
normalizer,wire_length_um,390252
