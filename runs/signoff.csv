name,figure,value
trg,bench_activity_end_ns,50334
trg,bench_activity_start_ns,26208
trg,bench_cycles,2895
trg,bench_drain_cycles,2048
trg,bench_first_beat_cycles,16
trg,bench_samples_per_cycle,16
trg,bench_trigger_latency_cycles,8
trg,cell_area_um2,787375
trg,core_area_um2,2.54888e+06
trg,die_area_um2,2.67138e+06
trg,excepted_endpoints,194
trg,exceptions,12
trg,hold_slack_ns,0.003648
trg,max_delays_ns,8.333
trg,period_ns,8.333
trg,power_mw,72.4831
trg,setup_slack_ns,0.460145
trg,synth_cells,28304
trg,timed_endpoints,41051
trg,wire_length_um,2.2984e+06
trg_deep,bench_activity_end_ns,71678
trg_deep,bench_activity_start_ns,26208
trg_deep,bench_cycles,5456
trg_deep,bench_drain_cycles,4096
trg_deep,bench_first_beat_cycles,17
trg_deep,bench_samples_per_cycle,16
trg_deep,bench_trig_low_cycles,16
trg_deep,bench_trigger_latency_cycles,8
trg_deep,cell_area_um2,833035
trg_deep,core_area_um2,3.49324e+06
trg_deep,die_area_um2,3.63642e+06
trg_deep,excepted_endpoints,706
trg_deep,exceptions,14
trg_deep,hold_slack_ns,0.037786
trg_deep,max_delays_ns,8.333
trg_deep,multicycles,3
trg_deep,period_ns,8.333
trg_deep,power_mw,78.3378
trg_deep,setup_slack_ns,0.311433
trg_deep,synth_cells,28891
trg_deep,timed_endpoints,41693
trg_deep,wire_length_um,2.37083e+06
trg_deep_compact,bench_activity_end_ns,71678
trg_deep_compact,bench_activity_start_ns,26208
trg_deep_compact,bench_cycles,5456
trg_deep_compact,bench_drain_cycles,4096
trg_deep_compact,bench_first_beat_cycles,17
trg_deep_compact,bench_samples_per_cycle,16
trg_deep_compact,bench_trig_low_cycles,16
trg_deep_compact,bench_trigger_latency_cycles,8
trg_deep_compact,cell_area_um2,831719
trg_deep_compact,core_area_um2,2.93014e+06
trg_deep_compact,die_area_um2,3.0614e+06
trg_deep_compact,excepted_endpoints,706
trg_deep_compact,exceptions,14
trg_deep_compact,hold_slack_ns,0.042599
trg_deep_compact,max_delays_ns,8.333
trg_deep_compact,multicycles,3
trg_deep_compact,period_ns,8.333
trg_deep_compact,power_mw,78.1882
trg_deep_compact,setup_slack_ns,0.543623
trg_deep_compact,synth_cells,28891
trg_deep_compact,timed_endpoints,41693
trg_deep_compact,wire_length_um,2.34688e+06
trg_eco,bench_activity_end_ns,50334
trg_eco,bench_activity_start_ns,26208
trg_eco,bench_cycles,2895
trg_eco,bench_drain_cycles,2048
trg_eco,bench_first_beat_cycles,16
trg_eco,bench_samples_per_cycle,16
trg_eco,bench_trigger_latency_cycles,8
trg_eco,cell_area_um2,787377
trg_eco,core_area_um2,2.54888e+06
trg_eco,die_area_um2,2.67138e+06
trg_eco,excepted_endpoints,194
trg_eco,exceptions,12
trg_eco,hold_slack_ns,0.00321
trg_eco,max_delays_ns,8.333
trg_eco,period_ns,8.333
trg_eco,power_mw,73.3636
trg_eco,setup_slack_ns,0.31993
trg_eco,synth_cells,28304
trg_eco,timed_endpoints,41051
trg_eco,wire_length_um,2.2984e+06
trg_eco2,bench_activity_end_ns,50334
trg_eco2,bench_activity_start_ns,26208
trg_eco2,bench_cycles,2895
trg_eco2,bench_drain_cycles,2048
trg_eco2,bench_first_beat_cycles,16
trg_eco2,bench_samples_per_cycle,16
trg_eco2,bench_trig_low_cycles,16
trg_eco2,bench_trigger_latency_cycles,8
trg_eco2,cell_area_um2,788707
trg_eco2,core_area_um2,2.54888e+06
trg_eco2,die_area_um2,2.67138e+06
trg_eco2,excepted_endpoints,194
trg_eco2,exceptions,12
trg_eco2,hold_slack_ns,0.019357
trg_eco2,max_delays_ns,8.333
trg_eco2,period_ns,8.333
trg_eco2,power_mw,73.4407
trg_eco2,setup_slack_ns,0.31732
trg_eco2,synth_cells,28446
trg_eco2,timed_endpoints,41123
trg_eco2,wire_length_um,2.31024e+06
trg_eco3,bench_activity_end_ns,50334
trg_eco3,bench_activity_start_ns,26208
trg_eco3,bench_cycles,2895
trg_eco3,bench_drain_cycles,2048
trg_eco3,bench_first_beat_cycles,16
trg_eco3,bench_samples_per_cycle,16
trg_eco3,bench_trig_low_cycles,16
trg_eco3,bench_trigger_latency_cycles,8
trg_eco3,cell_area_um2,808310
trg_eco3,core_area_um2,2.54888e+06
trg_eco3,die_area_um2,2.67138e+06
trg_eco3,excepted_endpoints,194
trg_eco3,exceptions,12
trg_eco3,hold_slack_ns,0.020002
trg_eco3,max_delays_ns,8.333
trg_eco3,period_ns,8.333
trg_eco3,power_mw,74.7453
trg_eco3,setup_slack_ns,0.31195
trg_eco3,synth_cells,28446
trg_eco3,timed_endpoints,41427
trg_eco3,wire_length_um,2.3398e+06
trg_eco4,bench_activity_end_ns,50334
trg_eco4,bench_activity_start_ns,26208
trg_eco4,bench_cycles,2895
trg_eco4,bench_drain_cycles,2048
trg_eco4,bench_first_beat_cycles,16
trg_eco4,bench_samples_per_cycle,16
trg_eco4,bench_trig_low_cycles,16
trg_eco4,bench_trigger_latency_cycles,8
trg_eco4,cell_area_um2,808310
trg_eco4,core_area_um2,2.54888e+06
trg_eco4,die_area_um2,2.67138e+06
trg_eco4,excepted_endpoints,194
trg_eco4,exceptions,12
trg_eco4,hold_slack_ns,0.019976
trg_eco4,max_delays_ns,8.333
trg_eco4,period_ns,8.333
trg_eco4,power_mw,74.746
trg_eco4,setup_slack_ns,0.311516
trg_eco4,synth_cells,28824
trg_eco4,timed_endpoints,41435
trg_eco4,wire_length_um,2.34146e+06
