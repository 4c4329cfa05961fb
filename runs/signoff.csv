name,figure,value
mcg,bench_checkerboard_from_ns,14664.5
mcg,bench_checkerboard_to_ns,16664.5
mcg,bench_cycles,16384
mcg,bench_max_latency_cycles,23
mcg,bench_positions_per_cycle,1
mcg,bench_workload_end_ns,16524
mcg,bench_workload_start_ns,141
mcg,cell_area_um2,12957.5
mcg,core_area_um2,53286.1
mcg,die_area_um2,54450
mcg,excepted_endpoints,1554
mcg,exceptions,13
mcg,hold_slack_ns,0.009854
mcg,max_delays_ns,1
mcg,period_ns,1
mcg,power_mw,105.946
mcg,setup_slack_ns,0.031998
mcg,synth_cells,73286
mcg,timed_endpoints,57145
mcg,wire_length_um,1.47425e+06
