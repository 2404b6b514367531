name,figure,value
req_engine,bench_adapt_cycles,15677
req_engine,bench_latency_cycles,135
req_engine,bench_segment_cycles,2117
req_engine,cell_area_um2,11329.5
req_engine,core_area_um2,30717.3
req_engine,die_area_um2,31525
req_engine,excepted_endpoints,8
req_engine,exceptions,6
req_engine,hold_slack_ns,0.006278
req_engine,max_delays_ns,1
req_engine,period_ns,1
req_engine,power_mw,65.7383
req_engine,setup_slack_ns,0.039275
req_engine,synth_cells,61119
req_engine,timed_endpoints,63970
req_engine,wire_length_um,420537
req_engine_eco,bench_adapt_cycles,15677
req_engine_eco,bench_latency_cycles,135
req_engine_eco,bench_segment_cycles,2117
req_engine_eco,cell_area_um2,11338.7
req_engine_eco,core_area_um2,30717.3
req_engine_eco,die_area_um2,31525
req_engine_eco,excepted_endpoints,8
req_engine_eco,exceptions,6
req_engine_eco,hold_slack_ns,0.006278
req_engine_eco,max_delays_ns,1
req_engine_eco,period_ns,1
req_engine_eco,power_mw,65.764
req_engine_eco,setup_slack_ns,0.039274
req_engine_eco,synth_cells,60986
req_engine_eco,timed_endpoints,64018
req_engine_eco,wire_length_um,422336
req_engine_t4,bench_adapt_cycles,15677
req_engine_t4,bench_latency_cycles,135
req_engine_t4,bench_segment_cycles,2117
req_engine_t4,cell_area_um2,12060.8
req_engine_t4,core_area_um2,32896.1
req_engine_t4,die_area_um2,33731.9
req_engine_t4,excepted_endpoints,8
req_engine_t4,exceptions,6
req_engine_t4,hold_slack_ns,0.006085
req_engine_t4,max_delays_ns,1
req_engine_t4,period_ns,1
req_engine_t4,power_mw,73.6692
req_engine_t4,setup_slack_ns,0.04189
req_engine_t4,synth_cells,64903
req_engine_t4,timed_endpoints,66562
req_engine_t4,wire_length_um,469084
req_engine_t4_1100,bench_adapt_cycles,15677
req_engine_t4_1100,bench_latency_cycles,135
req_engine_t4_1100,bench_segment_cycles,2117
req_engine_t4_1100,cell_area_um2,12335.9
req_engine_t4_1100,core_area_um2,32896.1
req_engine_t4_1100,die_area_um2,33731.9
req_engine_t4_1100,excepted_endpoints,8
req_engine_t4_1100,exceptions,6
req_engine_t4_1100,hold_slack_ns,0.005706
req_engine_t4_1100,max_delays_ns,0.909
req_engine_t4_1100,period_ns,0.909
req_engine_t4_1100,power_mw,81.7667
req_engine_t4_1100,setup_slack_ns,0.035802
req_engine_t4_1100,synth_cells,65082
req_engine_t4_1100,timed_endpoints,66590
req_engine_t4_1100,wire_length_um,441076
req_engine_t4_eco,bench_adapt_cycles,15677
req_engine_t4_eco,bench_latency_cycles,135
req_engine_t4_eco,bench_segment_cycles,2117
req_engine_t4_eco,cell_area_um2,12060.8
req_engine_t4_eco,core_area_um2,32896.1
req_engine_t4_eco,die_area_um2,33731.9
req_engine_t4_eco,excepted_endpoints,8
req_engine_t4_eco,exceptions,6
req_engine_t4_eco,hold_slack_ns,0.006088
req_engine_t4_eco,max_delays_ns,1
req_engine_t4_eco,period_ns,1
req_engine_t4_eco,power_mw,73.6696
req_engine_t4_eco,setup_slack_ns,0.041889
req_engine_t4_eco,synth_cells,64921
req_engine_t4_eco,timed_endpoints,66590
req_engine_t4_eco,wire_length_um,469846
