name,figure,value
mcg,bench_cycles,16384
mcg,bench_max_latency_cycles,23
mcg,bench_positions_per_cycle,1
mcg,bench_workload_end_ns,16524
mcg,bench_workload_start_ns,141
mcg,cell_area_um2,11140.2
mcg,core_area_um2,53286.1
mcg,die_area_um2,54450
mcg,excepted_endpoints,1412
mcg,exceptions,11
mcg,hold_slack_ns,0.011607
mcg,max_delays_ns,1
mcg,period_ns,1
mcg,power_mw,104.374
mcg,setup_slack_ns,0.034008
mcg,synth_cells,60603
mcg,timed_endpoints,53838
mcg,wire_length_um,1.39653e+06
