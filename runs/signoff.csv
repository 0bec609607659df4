name,figure,value
mactx_slice,bench_idle_end_ns,5393.49
mactx_slice,bench_idle_start_ns,4283.49
mactx_slice,bench_latency_cycles,16
mactx_slice,bench_line_rate_pct,100
mactx_slice,bench_load_end_ns,1734.19
mactx_slice,bench_load_start_ns,254.19
mactx_slice,cell_area_um2,18895.9
mactx_slice,core_area_um2,57935.6
mactx_slice,die_area_um2,60167.6
mactx_slice,excepted_endpoints,0
mactx_slice,exceptions,1
mactx_slice,hold_slack_ns,0.005284
mactx_slice,period_ns,0.7407
mactx_slice,power_mw,143.78
mactx_slice,setup_slack_ns,0.008991
mactx_slice,synth_cells,93449
mactx_slice,timed_endpoints,96156
mactx_slice,wire_length_um,1.58598e+06
mactx_top,hold_slack_ns,0.007288
mactx_top,period_ns,0.7407
mactx_top,setup_slack_ns,0.013474
