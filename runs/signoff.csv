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
mcg_eco,bench_checkerboard_from_ns,14787.6
mcg_eco,bench_checkerboard_to_ns,16787.6
mcg_eco,bench_cycles,16384
mcg_eco,bench_max_latency_cycles,23
mcg_eco,bench_positions_per_cycle,1
mcg_eco,bench_workload_end_ns,16524
mcg_eco,bench_workload_start_ns,141
mcg_eco,cell_area_um2,12957.5
mcg_eco,core_area_um2,53286.1
mcg_eco,die_area_um2,54450
mcg_eco,excepted_endpoints,1562
mcg_eco,exceptions,13
mcg_eco,hold_slack_ns,0.006623
mcg_eco,max_delays_ns,1
mcg_eco,period_ns,1
mcg_eco,power_mw,105.954
mcg_eco,setup_slack_ns,0.031893
mcg_eco,synth_cells,73128
mcg_eco,timed_endpoints,57169
mcg_eco,wire_length_um,1.4756e+06
