name,figure,value
reduce_engine,bench_lanes,8
reduce_engine,bench_latency_cycles,12
reduce_engine,bench_throughput_beats_per_cycle,4
reduce_engine,cell_area_um2,13501.1
reduce_engine,core_area_um2,132500
reduce_engine,die_area_um2,134080
reduce_engine,excepted_endpoints,366
reduce_engine,exceptions,17
reduce_engine,hold_slack_ns,0.00892
reduce_engine,max_delays_ns,10.833
reduce_engine,period_ns,0.833
reduce_engine,power_mw,248.444
reduce_engine,setup_slack_ns,0.020126
reduce_engine,synth_cells,55126
reduce_engine,throughput_ratio,1
reduce_engine,timed_endpoints,113168
reduce_engine,wire_length_um,1.32457e+06
reduce_engine_b0,bench_lanes,8
reduce_engine_b0,bench_latency_cycles,12
reduce_engine_b0,bench_throughput_beats_per_cycle,4
reduce_engine_b0,cell_area_um2,13501.1
reduce_engine_b0,core_area_um2,132500
reduce_engine_b0,die_area_um2,134080
reduce_engine_b0,excepted_endpoints,366
reduce_engine_b0,exceptions,17
reduce_engine_b0,hold_slack_ns,0.008919
reduce_engine_b0,max_delays_ns,10.833
reduce_engine_b0,period_ns,0.833
reduce_engine_b0,power_mw,248.467
reduce_engine_b0,setup_slack_ns,0.01972
reduce_engine_b0,synth_cells,55268
reduce_engine_b0,throughput_ratio,1
reduce_engine_b0,timed_endpoints,113168
reduce_engine_b0,wire_length_um,1.32504e+06
reduce_slice,bench_lanes,8
reduce_slice,bench_latency_cycles,12
reduce_slice,bench_throughput_beats_per_cycle,4
reduce_slice,cell_area_um2,5896.68
reduce_slice,core_area_um2,11664
reduce_slice,die_area_um2,12135.2
reduce_slice,excepted_endpoints,0
reduce_slice,exceptions,1
reduce_slice,hold_slack_ns,0.009777
reduce_slice,period_ns,0.833
reduce_slice,power_mw,37.1571
reduce_slice,setup_slack_ns,0.02336
reduce_slice,synth_cells,30970
reduce_slice,timed_endpoints,44509
reduce_slice,wire_length_um,275366
reduce_slice_b0,bench_lanes,8
reduce_slice_b0,bench_latency_cycles,12
reduce_slice_b0,bench_throughput_beats_per_cycle,4
reduce_slice_b0,cell_area_um2,5896.68
reduce_slice_b0,core_area_um2,11664
reduce_slice_b0,die_area_um2,12135.2
reduce_slice_b0,excepted_endpoints,0
reduce_slice_b0,exceptions,1
reduce_slice_b0,hold_slack_ns,0.009777
reduce_slice_b0,period_ns,0.833
reduce_slice_b0,power_mw,37.1609
reduce_slice_b0,setup_slack_ns,0.02336
reduce_slice_b0,synth_cells,30962
reduce_slice_b0,timed_endpoints,44516
reduce_slice_b0,wire_length_um,275800
