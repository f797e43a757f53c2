name,figure,value
nufenen,bench_event_cycles,10
nufenen,bench_port_trigger_to_lane_ns,434
nufenen,bench_trigger_latency_cycles,20
nufenen,bench_workload_end_ns,40100
nufenen,bench_workload_start_ns,30175
nufenen,cell_area_um2,836672
nufenen,core_area_um2,2.19561e+06
nufenen,die_area_um2,4.6656e+06
nufenen,excepted_endpoints,3256
nufenen,exceptions,17
nufenen,hold_slack_ns,0.081668
nufenen,max_delays_ns,8
nufenen,multicycles,3
nufenen,period_ns,8
nufenen,power_mw,40.466
nufenen,setup_slack_ns,0.083994
nufenen,synth_cells,39949
nufenen,timed_endpoints,63014
nufenen,wire_length_um,3.53825e+06
