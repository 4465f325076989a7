name,figure,value
lce_slice,bench_cycles,2182
lce_slice,bench_lanes,4
lce_slice,bench_rx_latency_max,21
lce_slice,bench_rx_latency_slice_spread,0
lce_slice,bench_rx_lines_per_cycle,1.988
lce_slice,bench_tx_latency_max,22
lce_slice,bench_tx_latency_slice_spread,0
lce_slice,bench_tx_lines_per_cycle,2
lce_slice,cell_area_um2,7570.23
lce_slice,core_area_um2,15566.8
lce_slice,die_area_um2,15597.9
lce_slice,excepted_endpoints,0
lce_slice,exceptions,1
lce_slice,hold_slack_ns,0.006415
lce_slice,period_ns,0.7407
lce_slice,power_mw,105.431
lce_slice,setup_slack_ns,0.010727
lce_slice,synth_cells,38451
lce_slice,timed_endpoints,49956
lce_slice,wire_length_um,432583
