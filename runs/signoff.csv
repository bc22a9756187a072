name,figure,value
mykonos_sfb,bench_latency_cycles,148
mykonos_sfb,bench_latency_spread_cycles,0
mykonos_sfb,bench_load80_end_ns,7388.7
mykonos_sfb,bench_load80_start_ns,5011
mykonos_sfb,bench_samples_per_cycle,1
mykonos_sfb,cell_area_um2,8197.28
mykonos_sfb,core_area_um2,19317.3
mykonos_sfb,die_area_um2,19960
mykonos_sfb,excepted_endpoints,2042
mykonos_sfb,exceptions,9
mykonos_sfb,hold_slack_ns,0.006199
mykonos_sfb,max_delays_ns,12.4414
mykonos_sfb,period_ns,0.8138
mykonos_sfb,power_mw,67.5945
mykonos_sfb,setup_slack_ns,0.010131
mykonos_sfb,synth_cells,51575
mykonos_sfb,timed_endpoints,30848
mykonos_sfb,wire_length_um,227583
mykonos_sfb_compact,bench_latency_cycles,148
mykonos_sfb_compact,bench_latency_spread_cycles,0
mykonos_sfb_compact,bench_load80_end_ns,7388.7
mykonos_sfb_compact,bench_load80_start_ns,5011
mykonos_sfb_compact,bench_samples_per_cycle,1
mykonos_sfb_compact,cell_area_um2,8609.42
mykonos_sfb_compact,core_area_um2,17385.6
mykonos_sfb_compact,die_area_um2,17985.6
mykonos_sfb_compact,excepted_endpoints,2042
mykonos_sfb_compact,exceptions,9
mykonos_sfb_compact,hold_slack_ns,0.004527
mykonos_sfb_compact,max_delays_ns,12.4414
mykonos_sfb_compact,period_ns,0.8138
mykonos_sfb_compact,power_mw,69.1721
mykonos_sfb_compact,setup_slack_ns,0.005683
mykonos_sfb_compact,synth_cells,51575
mykonos_sfb_compact,timed_endpoints,30848
mykonos_sfb_compact,wire_length_um,258215
mykonos_sfb_compact_metal,bench_latency_cycles,148
mykonos_sfb_compact_metal,bench_latency_spread_cycles,0
mykonos_sfb_compact_metal,bench_load80_end_ns,7388.7
mykonos_sfb_compact_metal,bench_load80_start_ns,5011
mykonos_sfb_compact_metal,bench_samples_per_cycle,1
mykonos_sfb_compact_metal,cell_area_um2,8609.42
mykonos_sfb_compact_metal,core_area_um2,17385.6
mykonos_sfb_compact_metal,die_area_um2,17985.6
mykonos_sfb_compact_metal,excepted_endpoints,2054
mykonos_sfb_compact_metal,exceptions,9
mykonos_sfb_compact_metal,hold_slack_ns,0.004527
mykonos_sfb_compact_metal,max_delays_ns,12.4414
mykonos_sfb_compact_metal,period_ns,0.8138
mykonos_sfb_compact_metal,power_mw,69.1729
mykonos_sfb_compact_metal,setup_slack_ns,0.005621
mykonos_sfb_compact_metal,synth_cells,51034
mykonos_sfb_compact_metal,timed_endpoints,30854
mykonos_sfb_compact_metal,wire_length_um,259056
mykonos_sfb_eco,added_cell_area_um2,6.49234
mykonos_sfb_eco,bench_latency_cycles,148
mykonos_sfb_eco,bench_latency_spread_cycles,0
mykonos_sfb_eco,bench_load80_end_ns,7388.7
mykonos_sfb_eco,bench_load80_start_ns,5011
mykonos_sfb_eco,bench_samples_per_cycle,1
mykonos_sfb_eco,cell_area_um2,8203.77
mykonos_sfb_eco,core_area_um2,19317.3
mykonos_sfb_eco,die_area_um2,19960
mykonos_sfb_eco,excepted_endpoints,2042
mykonos_sfb_eco,exceptions,9
mykonos_sfb_eco,hold_slack_ns,0.001056
mykonos_sfb_eco,max_delays_ns,12.4414
mykonos_sfb_eco,period_ns,0.8138
mykonos_sfb_eco,power_mw,67.5894
mykonos_sfb_eco,setup_slack_ns,0.011058
mykonos_sfb_eco,synth_cells,57696
mykonos_sfb_eco,timed_endpoints,30848
mykonos_sfb_eco,wire_length_um,227164
mykonos_sfb_mute,added_cell_area_pct,0.343006
mykonos_sfb_mute,added_cell_area_um2,28.1394
mykonos_sfb_mute,bench_latency_cycles,148
mykonos_sfb_mute,bench_latency_spread_cycles,0
mykonos_sfb_mute,bench_load80_end_ns,7388.7
mykonos_sfb_mute,bench_load80_start_ns,5011
mykonos_sfb_mute,bench_samples_per_cycle,1
mykonos_sfb_mute,cell_area_um2,8231.91
mykonos_sfb_mute,core_area_um2,19317.3
mykonos_sfb_mute,die_area_um2,19960
mykonos_sfb_mute,excepted_endpoints,2094
mykonos_sfb_mute,exceptions,9
mykonos_sfb_mute,hold_slack_ns,0.003227
mykonos_sfb_mute,max_delays_ns,12.4414
mykonos_sfb_mute,period_ns,0.8138
mykonos_sfb_mute,power_mw,67.663
mykonos_sfb_mute,setup_slack_ns,0.010966
mykonos_sfb_mute,synth_cells,51587
mykonos_sfb_mute,timed_endpoints,30949
mykonos_sfb_mute,wire_length_um,231505
