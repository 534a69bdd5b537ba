name,figure,value
fdb_table,bench_cycles,16777
fdb_table,bench_learn_latency_cycles,23
fdb_table,bench_lookup_latency_cycles,8
fdb_table,bench_lookup_latency_spread_cycles,0
fdb_table,bench_lookups_per_kcycle,750
fdb_table,bench_writes_per_kcycle,125
fdb_table,cell_area_um2,3104.18
fdb_table,core_area_um2,13889.5
fdb_table,die_area_um2,14411.1
fdb_table,excepted_endpoints,0
fdb_table,exceptions,2
fdb_table,hold_slack_ns,0.012091
fdb_table,period_ns,0.8
fdb_table,power_mw,48.7494
fdb_table,setup_slack_ns,0.032148
fdb_table,synth_cells,15106
fdb_table,timed_endpoints,16556
fdb_table,wire_length_um,163708
fdb_top,bench_cycles,16777
fdb_top,bench_learn_latency_cycles,23
fdb_top,bench_lookup_latency_cycles,8
fdb_top,bench_lookup_latency_spread_cycles,0
fdb_top,bench_lookups_per_kcycle,750
fdb_top,bench_writes_per_kcycle,125
fdb_top,cell_area_um2,2397.77
fdb_top,core_area_um2,65863.3
fdb_top,die_area_um2,68453.7
fdb_top,excepted_endpoints,364
fdb_top,exceptions,10
fdb_top,hold_slack_ns,0.007925
fdb_top,max_delays_ns,0.8
fdb_top,period_ns,0.8
fdb_top,power_mw,198.7
fdb_top,setup_slack_ns,0.057421
fdb_top,synth_cells,11815
fdb_top,timed_endpoints,13560
fdb_top,wire_length_um,165082
