name,figure,value
rwe,bench_cache_low_hit_steps_per_kcycle,3969
rwe,bench_cache_low_hit_steps_per_kcycle_end_ns,12113
rwe,bench_cache_low_hit_steps_per_kcycle_start_ns,4113
rwe,bench_cache_steps_per_kcycle,3969
rwe,bench_cache_steps_per_kcycle_end_ns,8625
rwe,bench_cache_steps_per_kcycle_start_ns,3625
rwe,bench_cycles,18819
rwe,bench_loop_latency_cycles,6
rwe,bench_steps_per_kcycle,4000
rwe,bench_steps_per_kcycle_end_ns,12121
rwe,bench_steps_per_kcycle_start_ns,4121
rwe,cell_area_um2,13472.8
rwe,core_area_um2,43928.1
rwe,die_area_um2,44411.5
rwe,excepted_endpoints,8
rwe,exceptions,12
rwe,hold_slack_ns,0.005447
rwe,max_delays_ns,13
rwe,period_ns,1
rwe,power_mw,208.496
rwe,setup_slack_ns,0.005836
rwe,synth_cells,78079
rwe,timed_endpoints,63084
rwe,wire_length_um,893966
