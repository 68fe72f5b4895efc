name,figure,value
mre_slice,bench_copies_per_cycle,4
mre_slice,bench_descriptors_per_cycle,1
mre_slice,bench_latency_cycles,12
mre_slice,bench_workload_end_ns,9644.9
mre_slice,bench_workload_start_ns,7420.9
mre_slice,cell_area_um2,5586.33
mre_slice,core_area_um2,13403.3
mre_slice,die_area_um2,13938.9
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.005332
mre_slice,period_ns,1.111
mre_slice,power_mw,60.7734
mre_slice,setup_slack_ns,0.150759
mre_slice,synth_cells,34977
mre_slice,timed_endpoints,30302
mre_slice,wire_length_um,246293
mre_top,bench_copies_per_cycle,4
mre_top,bench_descriptors_per_cycle,1
mre_top,bench_latency_cycles,12
mre_top,bench_workload_end_ns,9644.9
mre_top,bench_workload_start_ns,7420.9
mre_top,cell_area_um2,5161.01
mre_top,core_area_um2,86962.8
mre_top,die_area_um2,88267
mre_top,excepted_endpoints,352
mre_top,exceptions,10
mre_top,hold_slack_ns,0.00681
mre_top,max_delays_ns,11.111
mre_top,period_ns,1.111
mre_top,power_mw,311.115
mre_top,setup_slack_ns,0.032687
mre_top,synth_cells,30247
mre_top,timed_endpoints,28966
mre_top,wire_length_um,358722
