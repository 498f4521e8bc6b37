name,figure,value
dsmem,atomic_words_per_lane_cycle,1
dsmem,bench_atomic_lanes,1
dsmem,bench_atomic_words_per_cycle,1
dsmem,bench_mixed_request_latency_cycles,9
dsmem,bench_plain_request_latency_cycles,5
dsmem,bench_power_window_end_ns,4192
dsmem,bench_read_return_cycles,7
dsmem,bench_request_bytes_per_cycle,128
dsmem,bench_request_latency_cycles,9
dsmem,bench_response_bytes_per_cycle,128
dsmem,bench_same_word_atomic_cycles,1
dsmem,cell_area_um2,27310.8
dsmem,core_area_um2,59761.3
dsmem,die_area_um2,60844.1
dsmem,excepted_endpoints,140
dsmem,exceptions,14
dsmem,hold_slack_ns,0.011209
dsmem,max_delays_ns,11
dsmem,period_ns,1
dsmem,power_mw,254.094
dsmem,setup_slack_ns,0.016969
dsmem,synth_cells,114206
dsmem,timed_endpoints,176107
dsmem,wire_length_um,1.72165e+06
