name,figure,value
lce_slice,bench_cycles,2171
lce_slice,bench_first_raw_frame_words,19
lce_slice,bench_first_raw_tx_latency,20
lce_slice,bench_lanes,4
lce_slice,bench_rx_dictionary_lines_wrong,0
lce_slice,bench_rx_latency_dictionary_16_hits,17
lce_slice,bench_rx_latency_max,19
lce_slice,bench_rx_latency_slice_spread,0
lce_slice,bench_rx_latency_three_flits,20
lce_slice,bench_rx_latency_zero_line,16
lce_slice,bench_rx_lines_per_cycle,2
lce_slice,bench_tx_latency_max,20
lce_slice,bench_tx_latency_slice_spread,0
lce_slice,bench_tx_lines_per_cycle,2
lce_slice,cell_area_um2,7672.29
lce_slice,core_area_um2,15566.8
lce_slice,die_area_um2,15597.9
lce_slice,excepted_endpoints,0
lce_slice,exceptions,1
lce_slice,hold_slack_ns,0.00506
lce_slice,period_ns,0.7407
lce_slice,power_mw,106.323
lce_slice,setup_slack_ns,0.006604
lce_slice,synth_cells,38594
lce_slice,timed_endpoints,50851
lce_slice,wire_length_um,449114
