name,figure,value
nufenen,bench_event_cycles,10
nufenen,bench_port_trigger_to_lane_ns,484
nufenen,bench_trigger_latency_cycles,20
nufenen,bench_workload_end_ns,40100
nufenen,bench_workload_start_ns,30175
nufenen,cell_area_um2,913543
nufenen,core_area_um2,2.19561e+06
nufenen,die_area_um2,4.6656e+06
nufenen,excepted_endpoints,16778
nufenen,exceptions,19
nufenen,hold_slack_ns,-1.33664
nufenen,max_delays_ns,8.51
nufenen,multicycles,3
nufenen,period_ns,8.51
nufenen,power_mw,52.2986
nufenen,setup_slack_ns,-5.43128
nufenen,synth_cells,42245
nufenen,timed_endpoints,67562
nufenen,wire_length_um,4.2744e+06
