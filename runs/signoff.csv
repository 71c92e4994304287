name,figure,value
gro_slice,bench_apb_longest_pclk_cycles,7
gro_slice,bench_latency_cycles,16
gro_slice,bench_lone1_accept_pct,50
gro_slice,bench_lone2_accept_pct,66.7
gro_slice,bench_lone3_accept_pct,75
gro_slice,bench_lone4_accept_pct,80
gro_slice,bench_lone4_last_beat_accept_pct,80
gro_slice,bench_peak_accept_pct,95.6
gro_slice,bench_peak_end_ns,8099.4
gro_slice,bench_peak_start_ns,4293
gro_slice,bench_psh8_accept_pct,80
gro_slice,bench_psh8_last_beat_accept_pct,80
gro_slice,bench_psh8_split_accept_pct,80
gro_slice,bench_psh_accept_pct,82.5
gro_slice,bench_stream_accept_pct,100
gro_slice,bench_stream_latency_cycles,15
gro_slice,cell_area_um2,8115.37
gro_slice,core_area_um2,19894.1
gro_slice,die_area_um2,20520.7
gro_slice,excepted_endpoints,0
gro_slice,exceptions,4
gro_slice,hold_slack_ns,0.002803
gro_slice,ir_drop_at_margin_pct,0.474286
gro_slice,period_ns,0.888
gro_slice,power_mw,34.0933
gro_slice,setup_slack_ns,0.000687
gro_slice,synth_cells,42425
gro_slice,timed_endpoints,48492
gro_slice,wire_length_um,393266
