name,figure,value
mcg,bench_checkerboard_from_ns,14664.5
mcg,bench_checkerboard_to_ns,16664.5
mcg,bench_cycles,16384
mcg,bench_max_latency_cycles,23
mcg,bench_positions_per_cycle,1
mcg,bench_workload_end_ns,16524
mcg,bench_workload_start_ns,141
mcg,cell_area_um2,12792.4
mcg,core_area_um2,53286.1
mcg,die_area_um2,54450
mcg,excepted_endpoints,1554
mcg,exceptions,13
mcg,hold_slack_ns,0.009332
mcg,max_delays_ns,1
mcg,period_ns,1
mcg,power_mw,105.818
mcg,setup_slack_ns,0.008742
mcg,synth_cells,73286
mcg,timed_endpoints,56934
mcg,wire_length_um,1.45151e+06
