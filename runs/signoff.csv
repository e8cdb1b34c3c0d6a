name,figure,value
slice,bench_cycles,12206
slice,bench_rx_hf_per_kcycle,1000
slice,bench_slice_hdr_per_kcycle,1000
slice,bench_tx_hf_per_kcycle,1000
slice,bench_tx_latency_max_cycles,6
slice,cell_area_um2,12342.4
slice,core_area_um2,23512.8
slice,die_area_um2,24180.2
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.008899
slice,period_ns,0.941
slice,power_mw,70.1668
slice,setup_slack_ns,0.009701
slice,synth_cells,48201
slice,timed_endpoints,81340
slice,wire_length_um,519781
top,bench_cycles,12206
top,bench_rx_hf_per_kcycle,1000
top,bench_slice_hdr_per_kcycle,1000
top,bench_tx_hf_per_kcycle,1000
top,bench_tx_latency_max_cycles,6
top,cell_area_um2,4621.95
top,core_area_um2,191676
top,die_area_um2,193599
top,excepted_endpoints,680
top,exceptions,11
top,hold_slack_ns,0.008395
top,max_delays_ns,4.941
top,period_ns,0.941
top,power_mw,289.093
top,setup_slack_ns,0.013349
top,synth_cells,14590
top,timed_endpoints,37342
top,wire_length_um,877889
