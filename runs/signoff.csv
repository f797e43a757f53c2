name,figure,value
nufenen,bench_event_cycles,10
nufenen,bench_port_trigger_to_lane_ns,484
nufenen,bench_trigger_latency_cycles,20
nufenen,bench_workload_end_ns,40100
nufenen,bench_workload_start_ns,30175
nufenen,cell_area_um2,871674
nufenen,core_area_um2,2.19561e+06
nufenen,die_area_um2,4.6656e+06
nufenen,excepted_endpoints,3256
nufenen,exceptions,17
nufenen,hold_slack_ns,0.069288
nufenen,max_delays_ns,8.51
nufenen,multicycles,3
nufenen,period_ns,8.51
nufenen,power_mw,31.7981
nufenen,setup_slack_ns,0.060549
nufenen,synth_cells,39709
nufenen,timed_endpoints,63989
nufenen,wire_length_um,3.58447e+06
nufenen_eco1,bench_event_cycles,10
nufenen_eco1,bench_port_trigger_to_lane_ns,484
nufenen_eco1,bench_trigger_latency_cycles,20
nufenen_eco1,bench_workload_end_ns,40100
nufenen_eco1,bench_workload_start_ns,30175
nufenen_eco1,cell_area_um2,871674
nufenen_eco1,cells_changed,0
nufenen_eco1,core_area_um2,2.19561e+06
nufenen_eco1,die_area_um2,4.6656e+06
nufenen_eco1,excepted_endpoints,3256
nufenen_eco1,exceptions,17
nufenen_eco1,hold_slack_ns,0.069288
nufenen_eco1,max_delays_ns,8.51
nufenen_eco1,multicycles,3
nufenen_eco1,period_ns,8.51
nufenen_eco1,power_mw,31.7983
nufenen_eco1,setup_slack_ns,0.060549
nufenen_eco1,synth_cells,39710
nufenen_eco1,timed_endpoints,63989
nufenen_eco1,wire_length_um,3.58468e+06
