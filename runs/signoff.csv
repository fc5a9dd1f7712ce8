name,figure,value
rcc_slice,bench_hit_latency_cycles,11
rcc_slice,bench_notice_per_cycle,1
rcc_slice,bench_sack_per_cycle,1
rcc_slice,bench_window_end_ns,14872
rcc_slice,bench_window_start_ns,10424
rcc_slice,cell_area_um2,7663.96
rcc_slice,core_area_um2,22074.7
rcc_slice,die_area_um2,22748
rcc_slice,excepted_endpoints,0
rcc_slice,exceptions,4
rcc_slice,hold_slack_ns,0.002076
rcc_slice,period_ns,1.111
rcc_slice,power_mw,43.905
rcc_slice,setup_slack_ns,-0.018464
rcc_slice,synth_cells,49477
rcc_slice,timed_endpoints,35473
rcc_slice,wire_length_um,381551
rcc_top,bench_hit_latency_cycles,11
rcc_top,bench_notice_per_cycle,1
rcc_top,bench_sack_per_cycle,1
rcc_top,bench_window_end_ns,14872
rcc_top,bench_window_start_ns,10424
rcc_top,cell_area_um2,7926.1
rcc_top,core_area_um2,125230
rcc_top,die_area_um2,127604
rcc_top,excepted_endpoints,48
rcc_top,exceptions,14
rcc_top,hold_slack_ns,-0.025583
rcc_top,max_delays_ns,3.333
rcc_top,period_ns,1.111
rcc_top,power_mw,205.97
rcc_top,setup_slack_ns,-0.180009
rcc_top,synth_cells,44338
rcc_top,timed_endpoints,42355
rcc_top,wire_length_um,773967
