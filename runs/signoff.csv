name,figure,value
mactx_slice,bench_idle_end_ns,5393.49
mactx_slice,bench_idle_start_ns,4283.49
mactx_slice,bench_latency_cycles,16
mactx_slice,bench_line_rate_pct,100
mactx_slice,bench_load_end_ns,1734.19
mactx_slice,bench_load_start_ns,254.19
mactx_slice,cell_area_um2,19256.1
mactx_slice,core_area_um2,57935.6
mactx_slice,die_area_um2,60167.6
mactx_slice,excepted_endpoints,0
mactx_slice,exceptions,1
mactx_slice,hold_slack_ns,0.004283
mactx_slice,period_ns,0.7407
mactx_slice,power_mw,144.763
mactx_slice,setup_slack_ns,0.012187
mactx_slice,synth_cells,93580
mactx_slice,timed_endpoints,96220
mactx_slice,wire_length_um,1.5586e+06
mactx_top,hold_slack_ns,-0.00216
mactx_top,period_ns,0.7407
mactx_top,setup_slack_ns,0.01696
