name,figure,value
reduce_engine,bench_lanes,8
reduce_engine,bench_latency_cycles,12
reduce_engine,bench_throughput_beats_per_cycle,4
reduce_engine,cell_area_um2,13152.3
reduce_engine,core_area_um2,132500
reduce_engine,die_area_um2,134080
reduce_engine,excepted_endpoints,366
reduce_engine,exceptions,17
reduce_engine,hold_slack_ns,0.00731
reduce_engine,max_delays_ns,10.833
reduce_engine,period_ns,0.833
reduce_engine,power_mw,526.712
reduce_engine,setup_slack_ns,0.004774
reduce_engine,synth_cells,52485
reduce_engine,throughput_ratio,1
reduce_engine,timed_endpoints,111199
reduce_engine,wire_length_um,1.28168e+06
reduce_engine_b0,bench_lanes,8
reduce_engine_b0,bench_latency_cycles,12
reduce_engine_b0,bench_throughput_beats_per_cycle,4
reduce_engine_b0,cell_area_um2,13152.3
reduce_engine_b0,core_area_um2,132500
reduce_engine_b0,die_area_um2,134080
reduce_engine_b0,excepted_endpoints,366
reduce_engine_b0,exceptions,17
reduce_engine_b0,hold_slack_ns,0.00731
reduce_engine_b0,max_delays_ns,10.833
reduce_engine_b0,period_ns,0.833
reduce_engine_b0,power_mw,526.731
reduce_engine_b0,setup_slack_ns,0.004773
reduce_engine_b0,synth_cells,52999
reduce_engine_b0,throughput_ratio,1
reduce_engine_b0,timed_endpoints,111199
reduce_engine_b0,wire_length_um,1.28202e+06
reduce_slice,bench_lanes,8
reduce_slice,bench_latency_cycles,12
reduce_slice,bench_throughput_beats_per_cycle,4
reduce_slice,cell_area_um2,5822.54
reduce_slice,core_area_um2,11664
reduce_slice,die_area_um2,12135.2
reduce_slice,excepted_endpoints,0
reduce_slice,exceptions,1
reduce_slice,hold_slack_ns,0.008282
reduce_slice,period_ns,0.833
reduce_slice,power_mw,83.6484
reduce_slice,setup_slack_ns,0.018758
reduce_slice,synth_cells,30822
reduce_slice,timed_endpoints,44455
reduce_slice,wire_length_um,274630
reduce_slice_b0,bench_lanes,8
reduce_slice_b0,bench_latency_cycles,12
reduce_slice_b0,bench_throughput_beats_per_cycle,4
reduce_slice_b0,cell_area_um2,5822.54
reduce_slice_b0,core_area_um2,11664
reduce_slice_b0,die_area_um2,12135.2
reduce_slice_b0,excepted_endpoints,0
reduce_slice_b0,exceptions,1
reduce_slice_b0,hold_slack_ns,0.008283
reduce_slice_b0,period_ns,0.833
reduce_slice_b0,power_mw,83.6517
reduce_slice_b0,setup_slack_ns,0.018758
reduce_slice_b0,synth_cells,30889
reduce_slice_b0,timed_endpoints,44462
reduce_slice_b0,wire_length_um,275007
