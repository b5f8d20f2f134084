name,figure,value
reduce_slice,bench_lanes,8
reduce_slice,bench_latency_cycles,12
reduce_slice,bench_throughput_beats_per_cycle,4
reduce_slice,cell_area_um2,6067.85
reduce_slice,core_area_um2,11664
reduce_slice,die_area_um2,12135.2
reduce_slice,excepted_endpoints,0
reduce_slice,exceptions,1
reduce_slice,hold_slack_ns,0.006885
reduce_slice,period_ns,0.833
reduce_slice,power_mw,83.6283
reduce_slice,setup_slack_ns,0.020047
reduce_slice,synth_cells,30822
reduce_slice,timed_endpoints,44455
reduce_slice,wire_length_um,258165
