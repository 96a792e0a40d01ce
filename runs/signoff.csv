name,figure,value
cbuf,bench_cycles,980
cbuf,bench_drain_burst,257
cbuf,bench_op_per_kcycle,1000
cbuf,bench_wb_per_kcycle,1000
cbuf,cell_area_um2,5482.09
cbuf,core_area_um2,24842.1
cbuf,die_area_um2,27696.5
cbuf,excepted_endpoints,1136
cbuf,exceptions,14
cbuf,hold_slack_ns,0.005356
cbuf,max_delays_ns,0.937
cbuf,period_ns,0.937
cbuf,power_mw,87.4458
cbuf,setup_slack_ns,0.076781
cbuf,synth_cells,25116
cbuf,timed_endpoints,34936
cbuf,wire_length_um,293297
