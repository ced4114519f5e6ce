name,figure,value
ddu,bench_staged_read_latency_cycles,5
ddu,bench_staging_bytes_per_cycle,61.07
ddu,cell_area_um2,10762.5
ddu,core_area_um2,30382.4
ddu,die_area_um2,31196.1
ddu,excepted_endpoints,0
ddu,exceptions,2
ddu,hold_slack_ns,0.015477
ddu,period_ns,1
ddu,power_mw,58.0141
ddu,setup_slack_ns,0.033548
ddu,synth_cells,53940
ddu,timed_endpoints,63368
ddu,wire_length_um,509207
ddu_1000,bench_staged_read_latency_cycles,5
ddu_1000,bench_staging_bytes_per_cycle,61.07
ddu_1000,cell_area_um2,11134.7
ddu_1000,core_area_um2,30382.4
ddu_1000,die_area_um2,31196.1
ddu_1000,excepted_endpoints,6
ddu_1000,exceptions,4
ddu_1000,hold_slack_ns,0.014842
ddu_1000,multicycles,3
ddu_1000,period_ns,1
ddu_1000,power_mw,58.4678
ddu_1000,setup_slack_ns,0.031499
ddu_1000,synth_cells,54399
ddu_1000,timed_endpoints,63636
ddu_1000,wire_length_um,510567
ddu_1125,bench_staged_read_latency_cycles,5
ddu_1125,bench_staging_bytes_per_cycle,61.07
ddu_1125,cell_area_um2,11242.4
ddu_1125,core_area_um2,30946.9
ddu_1125,die_area_um2,31770.9
ddu_1125,excepted_endpoints,6
ddu_1125,exceptions,4
ddu_1125,hold_slack_ns,0.01474
ddu_1125,multicycles,3
ddu_1125,period_ns,0.888
ddu_1125,power_mw,65.7136
ddu_1125,setup_slack_ns,0.022517
ddu_1125,synth_cells,54296
ddu_1125,timed_endpoints,63636
ddu_1125,wire_length_um,496271
ddu_eco,bench_staged_read_latency_cycles,5
ddu_eco,bench_staging_bytes_per_cycle,61.07
ddu_eco,cell_area_um2,10926.4
ddu_eco,core_area_um2,30382.4
ddu_eco,die_area_um2,31196.1
ddu_eco,excepted_endpoints,0
ddu_eco,exceptions,2
ddu_eco,hold_slack_ns,0.015477
ddu_eco,period_ns,1
ddu_eco,power_mw,58.0168
ddu_eco,setup_slack_ns,0.033358
ddu_eco,synth_cells,53932
ddu_eco,timed_endpoints,63368
ddu_eco,wire_length_um,512378
ddu_eco2,bench_staged_read_latency_cycles,5
ddu_eco2,bench_staging_bytes_per_cycle,61.07
ddu_eco2,cell_area_um2,10926.4
ddu_eco2,core_area_um2,30382.4
ddu_eco2,die_area_um2,31196.1
ddu_eco2,excepted_endpoints,0
ddu_eco2,exceptions,2
ddu_eco2,hold_slack_ns,0.015477
ddu_eco2,period_ns,1
ddu_eco2,power_mw,58.0187
ddu_eco2,setup_slack_ns,0.033358
ddu_eco2,synth_cells,54224
ddu_eco2,timed_endpoints,63372
ddu_eco2,wire_length_um,512559
