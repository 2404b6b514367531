name,figure,value
req_engine,bench_adapt_cycles,15677
req_engine,bench_latency_cycles,135
req_engine,bench_segment_cycles,2117
req_engine,cell_area_um2,11377.9
req_engine,core_area_um2,30717.3
req_engine,die_area_um2,31525
req_engine,excepted_endpoints,8
req_engine,exceptions,6
req_engine,hold_slack_ns,0.005768
req_engine,max_delays_ns,1
req_engine,period_ns,1
req_engine,power_mw,81.9215
req_engine,setup_slack_ns,0.042804
req_engine,synth_cells,61514
req_engine,timed_endpoints,63628
req_engine,wire_length_um,419311
