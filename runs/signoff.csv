name,figure,value
gro_slice,bench_apb_longest_pclk_cycles,7
gro_slice,bench_latency_cycles,16
gro_slice,bench_peak_accept_pct,95.5
gro_slice,bench_peak_end_ns,8124.3
gro_slice,bench_peak_start_ns,4314.3
gro_slice,bench_psh_accept_pct,82.1
gro_slice,bench_stream_accept_pct,100
gro_slice,bench_stream_latency_cycles,15
gro_slice,cell_area_um2,7971.16
gro_slice,core_area_um2,19884.8
gro_slice,die_area_um2,20511.3
gro_slice,excepted_endpoints,0
gro_slice,exceptions,4
gro_slice,hold_slack_ns,0.002546
gro_slice,ir_drop_at_margin_pct,0.468393
gro_slice,period_ns,0.888
gro_slice,power_mw,29.7322
gro_slice,setup_slack_ns,0.001479
gro_slice,synth_cells,42675
gro_slice,timed_endpoints,48230
gro_slice,wire_length_um,382569
