name,figure,value
aggregator,bench_arrival_window_end_ns,8901
aggregator,bench_arrival_window_start_ns,4638
aggregator,bench_merge_records_per_kcycle,1000
aggregator,cell_area_um2,6098.26
aggregator,core_area_um2,126310
aggregator,die_area_um2,127130
aggregator,excepted_endpoints,10368
aggregator,exceptions,8
aggregator,hold_slack_ns,-5.2e-05
aggregator,max_delays_ns,11.0667
aggregator,period_ns,1.06667
aggregator,power_mw,289.964
aggregator,setup_slack_ns,-0.063475
aggregator,synth_cells,31005
aggregator,timed_endpoints,43634
aggregator,wire_length_um,450236
aggregator_eco,bench_arrival_window_end_ns,8901
aggregator_eco,bench_arrival_window_start_ns,4638
aggregator_eco,bench_merge_records_per_kcycle,1000
aggregator_eco,cell_area_um2,5940.4
aggregator_eco,core_area_um2,121616
aggregator_eco,die_area_um2,122427
aggregator_eco,excepted_endpoints,10368
aggregator_eco,exceptions,8
aggregator_eco,hold_slack_ns,0.002505
aggregator_eco,max_delays_ns,11.0667
aggregator_eco,period_ns,1.06667
aggregator_eco,power_mw,285.841
aggregator_eco,setup_slack_ns,0.025451
aggregator_eco,synth_cells,29556
aggregator_eco,timed_endpoints,42290
aggregator_eco,wire_length_um,467562
merge,bench_arrival_window_end_ns,8901
merge,bench_arrival_window_start_ns,4638
merge,bench_merge_records_per_kcycle,1000
merge,cell_area_um2,6966.7
merge,core_area_um2,14652.1
merge,die_area_um2,14951.4
merge,excepted_endpoints,8
merge,exceptions,4
merge,hold_slack_ns,0.00369
merge,max_delays_ns,3.32
merge,period_ns,1.06667
merge,power_mw,10.4945
merge,setup_slack_ns,0.01463
merge,synth_cells,39387
merge,timed_endpoints,43984
merge,wire_length_um,253365
normalizer,bench_arrival_window_end_ns,8901
normalizer,bench_arrival_window_start_ns,4638
normalizer,bench_merge_records_per_kcycle,1000
normalizer,cell_area_um2,8857.29
normalizer,core_area_um2,22052
normalizer,die_area_um2,22277.3
normalizer,excepted_endpoints,8
normalizer,exceptions,4
normalizer,hold_slack_ns,0.003017
normalizer,max_delays_ns,3.32
normalizer,period_ns,1.06667
normalizer,power_mw,67.808
normalizer,setup_slack_ns,0.013084
normalizer,synth_cells,59831
normalizer,timed_endpoints,36598
normalizer,wire_length_um,406948
