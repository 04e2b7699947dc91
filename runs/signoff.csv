name,figure,value
mce_slice,bench_cycles,314227
mce_slice,cell_area_um2,9001.39
mce_slice,core_area_um2,21516.6
mce_slice,die_area_um2,21835
mce_slice,excepted_endpoints,0
mce_slice,exceptions,2
mce_slice,hold_slack_ns,0.009905
mce_slice,period_ns,0.943
mce_slice,power_mw,43.3646
mce_slice,setup_slack_ns,0.00572
mce_slice,synth_cells,59036
mce_slice,timed_endpoints,32194
mce_slice,wire_length_um,342308
tarberon_mce,bank_latency_spread_cycles,0
tarberon_mce,bench_bank_latency_max_cycles,8
tarberon_mce,bench_bank_latency_min_cycles,8
tarberon_mce,bench_path_steps_per_kcycle,1000
tarberon_mce,bench_result_beats_per_kcycle,1000
tarberon_mce,cell_area_um2,6217.96
tarberon_mce,core_area_um2,206101
tarberon_mce,die_area_um2,207159
tarberon_mce,excepted_endpoints,360
tarberon_mce,exceptions,14
tarberon_mce,hold_slack_ns,0.01191
tarberon_mce,max_delays_ns,0.943
tarberon_mce,period_ns,0.943
tarberon_mce,power_mw,354.004
tarberon_mce,setup_slack_ns,0.012181
tarberon_mce,synth_cells,34626
tarberon_mce,timed_endpoints,28442
tarberon_mce,wire_length_um,571094
