name,figure,value
gather_engine,bench_cycles,23772
gather_engine,bench_idle_end_ns,3209
gather_engine,bench_idle_start_ns,389
gather_engine,bench_read_tags,48
gather_engine,bench_rows_per_kcycle,242
gather_engine,bench_steady_end_ns,18251
gather_engine,bench_steady_start_ns,6369
gather_engine,cell_area_um2,13172.4
gather_engine,core_area_um2,58772.7
gather_engine,die_area_um2,60915.6
gather_engine,excepted_endpoints,16
gather_engine,exceptions,5
gather_engine,hold_slack_ns,0.008037
gather_engine,max_delays_ns,0.937
gather_engine,period_ns,0.937
gather_engine,power_mw,105.44
gather_engine,rows_per_kcycle_at_64_tags,322.667
gather_engine,setup_slack_ns,0.048017
gather_engine,synth_cells,62044
gather_engine,timed_endpoints,106993
gather_engine,wire_length_um,881273
gather_engine_9600,bench_cycles,23772
gather_engine_9600,bench_idle_end_ns,2853
gather_engine_9600,bench_idle_start_ns,346
gather_engine_9600,bench_read_tags,48
gather_engine_9600,bench_rows_per_kcycle,242
gather_engine_9600,bench_steady_end_ns,16225
gather_engine_9600,bench_steady_start_ns,5662
gather_engine_9600,cell_area_um2,13299.4
gather_engine_9600,core_area_um2,58772.7
gather_engine_9600,die_area_um2,60915.6
gather_engine_9600,excepted_endpoints,16
gather_engine_9600,exceptions,5
gather_engine_9600,hold_slack_ns,0.005595
gather_engine_9600,max_delays_ns,0.833
gather_engine_9600,period_ns,0.833
gather_engine_9600,power_mw,120.197
gather_engine_9600,rows_per_kcycle_at_64_tags,322.667
gather_engine_9600,setup_slack_ns,0.039128
gather_engine_9600,synth_cells,63519
gather_engine_9600,timed_endpoints,106934
gather_engine_9600,wire_length_um,892448
gather_engine_eco,bench_cycles,23772
gather_engine_eco,bench_idle_end_ns,3209
gather_engine_eco,bench_idle_start_ns,389
gather_engine_eco,bench_read_tags,48
gather_engine_eco,bench_rows_per_kcycle,242
gather_engine_eco,bench_steady_end_ns,18251
gather_engine_eco,bench_steady_start_ns,6369
gather_engine_eco,cell_area_um2,13173.2
gather_engine_eco,core_area_um2,58772.7
gather_engine_eco,die_area_um2,60915.6
gather_engine_eco,eco_changed_cells_pct,0.00384374
gather_engine_eco,excepted_endpoints,16
gather_engine_eco,exceptions,5
gather_engine_eco,hold_slack_ns,0.008158
gather_engine_eco,max_delays_ns,0.937
gather_engine_eco,period_ns,0.937
gather_engine_eco,power_mw,105.76
gather_engine_eco,rows_per_kcycle_at_64_tags,322.667
gather_engine_eco,setup_slack_ns,0.041795
gather_engine_eco,synth_cells,62044
gather_engine_eco,timed_endpoints,106993
gather_engine_eco,wire_length_um,881383
gather_engine_rev1,bench_cycles,23772
gather_engine_rev1,bench_idle_end_ns,3209
gather_engine_rev1,bench_idle_start_ns,389
gather_engine_rev1,bench_read_tags,48
gather_engine_rev1,bench_rows_per_kcycle,242
gather_engine_rev1,bench_steady_end_ns,18251
gather_engine_rev1,bench_steady_start_ns,6369
gather_engine_rev1,cell_area_um2,13212.8
gather_engine_rev1,core_area_um2,58772.7
gather_engine_rev1,die_area_um2,60915.6
gather_engine_rev1,excepted_endpoints,16
gather_engine_rev1,exceptions,6
gather_engine_rev1,hold_slack_ns,0.008158
gather_engine_rev1,max_delays_ns,0.937
gather_engine_rev1,period_ns,0.937
gather_engine_rev1,power_mw,105.762
gather_engine_rev1,rev1_changed_cells_pct,0.435607
gather_engine_rev1,rows_per_kcycle_at_64_tags,322.667
gather_engine_rev1,setup_slack_ns,0.041026
gather_engine_rev1,synth_cells,61844
gather_engine_rev1,timed_endpoints,85500
gather_engine_rev1,wire_length_um,881842
gather_engine_rev2,bench_cycles,23772
gather_engine_rev2,bench_idle_end_ns,3209
gather_engine_rev2,bench_idle_start_ns,389
gather_engine_rev2,bench_read_tags,48
gather_engine_rev2,bench_rows_per_kcycle,242
gather_engine_rev2,bench_steady_end_ns,18251
gather_engine_rev2,bench_steady_start_ns,6369
gather_engine_rev2,cell_area_um2,13093
gather_engine_rev2,core_area_um2,58772.7
gather_engine_rev2,die_area_um2,60915.6
gather_engine_rev2,excepted_endpoints,16
gather_engine_rev2,exceptions,5
gather_engine_rev2,hold_slack_ns,0.003371
gather_engine_rev2,max_delays_ns,0.937
gather_engine_rev2,period_ns,0.937
gather_engine_rev2,power_mw,105.804
gather_engine_rev2,rows_per_kcycle_at_64_tags,322.667
gather_engine_rev2,setup_slack_ns,0.023082
gather_engine_rev2,synth_cells,62213
gather_engine_rev2,timed_endpoints,106934
gather_engine_rev2,wire_length_um,900716
