name,figure,value
aggregator,cell_area_um2,5850.18
aggregator,core_area_um2,121616
aggregator,die_area_um2,122427
aggregator,hold_slack_ns,0.001749
aggregator,period_ns,1.06667
aggregator,power_mw,7.28159
aggregator,setup_slack_ns,0.025894
aggregator,wire_length_um,396813
aggregator_eco,cell_area_um2,5933.16
aggregator_eco,core_area_um2,121616
aggregator_eco,die_area_um2,122427
aggregator_eco,hold_slack_ns,0.003266
aggregator_eco,period_ns,1.06667
aggregator_eco,power_mw,7.34576
aggregator_eco,setup_slack_ns,0.019835
aggregator_eco,wire_length_um,467240
merge,bench_arrival_window_end_ns,8771
merge,bench_arrival_window_start_ns,4508
merge,bench_merge_records_per_kcycle,1000
merge,cell_area_um2,6799.54
merge,core_area_um2,14652.1
merge,die_area_um2,14951.4
merge,excepted_endpoints,8
merge,exceptions,4
merge,hold_slack_ns,0.003893
merge,max_delays_ns,3.32
merge,period_ns,1.06667
merge,power_mw,9.54491
merge,setup_slack_ns,0.054346
merge,synth_cells,38197
merge,timed_endpoints,42890
merge,wire_length_um,243061
normalizer,bench_arrival_window_end_ns,8771
normalizer,bench_arrival_window_start_ns,4508
normalizer,bench_merge_records_per_kcycle,1000
normalizer,cell_area_um2,8513.82
normalizer,core_area_um2,20965.3
normalizer,die_area_um2,21182.8
normalizer,excepted_endpoints,8
normalizer,exceptions,4
normalizer,hold_slack_ns,0.003186
normalizer,max_delays_ns,3.32
normalizer,period_ns,1.06667
normalizer,power_mw,67.2298
normalizer,setup_slack_ns,0.016334
normalizer,synth_cells,56901
normalizer,timed_endpoints,35842
normalizer,wire_length_um,387446
