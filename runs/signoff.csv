name,figure,value
mcg,bench_checkerboard_from_ns,14787.6
mcg,bench_checkerboard_to_ns,16787.6
mcg,bench_cycles,16384
mcg,bench_max_latency_cycles,23
mcg,bench_positions_per_cycle,1
mcg,bench_workload_end_ns,16524
mcg,bench_workload_start_ns,141
mcg,cell_area_um2,12964
mcg,core_area_um2,53286.1
mcg,die_area_um2,54450
mcg,excepted_endpoints,1562
mcg,exceptions,12
mcg,hold_slack_ns,0.011086
mcg,max_delays_ns,1
mcg,period_ns,1
mcg,power_mw,106.153
mcg,setup_slack_ns,0.027944
mcg,synth_cells,72840
mcg,timed_endpoints,69498
mcg,wire_length_um,1.48297e+06
