name,figure,value
cbuf,bench_cycles,985
cbuf,bench_drain_burst,514
cbuf,bench_op_per_kcycle,1000
cbuf,bench_wb_per_kcycle,1000
cbuf,cell_area_um2,5867.08
cbuf,core_area_um2,25760.8
cbuf,die_area_um2,28666
cbuf,excepted_endpoints,1146
cbuf,exceptions,14
cbuf,hold_slack_ns,0.013174
cbuf,max_delays_ns,0.937
cbuf,period_ns,0.937
cbuf,power_mw,87.7562
cbuf,setup_slack_ns,0.050863
cbuf,synth_cells,27398
cbuf,timed_endpoints,39269
cbuf,wire_length_um,338976
cbuf_1200,bench_cycles,1076
cbuf_1200,bench_drain_burst,514
cbuf_1200,bench_op_per_kcycle,1000
cbuf_1200,bench_wb_per_kcycle,1000
cbuf_1200,cell_area_um2,6074.63
cbuf_1200,core_area_um2,25760.8
cbuf_1200,die_area_um2,28666
cbuf_1200,excepted_endpoints,1150
cbuf_1200,exceptions,14
cbuf_1200,hold_slack_ns,0.013957
cbuf_1200,max_delays_ns,0.833
cbuf_1200,period_ns,0.833
cbuf_1200,power_mw,91.9387
cbuf_1200,setup_slack_ns,0.043467
cbuf_1200,synth_cells,27730
cbuf_1200,timed_endpoints,39592
cbuf_1200,wire_length_um,343958
cbuf_1200_compact,bench_cycles,1076
cbuf_1200_compact,bench_drain_burst,514
cbuf_1200_compact,bench_op_per_kcycle,1000
cbuf_1200_compact,bench_wb_per_kcycle,1000
cbuf_1200_compact,cell_area_um2,6096.86
cbuf_1200_compact,core_area_um2,23049.2
cbuf_1200_compact,die_area_um2,25796.3
cbuf_1200_compact,excepted_endpoints,1150
cbuf_1200_compact,exceptions,14
cbuf_1200_compact,hold_slack_ns,0.013932
cbuf_1200_compact,max_delays_ns,0.833
cbuf_1200_compact,period_ns,0.833
cbuf_1200_compact,power_mw,91.935
cbuf_1200_compact,setup_slack_ns,0.055138
cbuf_1200_compact,synth_cells,27730
cbuf_1200_compact,timed_endpoints,39592
cbuf_1200_compact,wire_length_um,343856
cbuf_1200_compact_eco2,bench_cycles,1076
cbuf_1200_compact_eco2,bench_drain_burst,514
cbuf_1200_compact_eco2,bench_op_per_kcycle,1000
cbuf_1200_compact_eco2,bench_wb_per_kcycle,1000
cbuf_1200_compact_eco2,cell_area_um2,6096.86
cbuf_1200_compact_eco2,core_area_um2,23049.2
cbuf_1200_compact_eco2,die_area_um2,25796.3
cbuf_1200_compact_eco2,excepted_endpoints,1158
cbuf_1200_compact_eco2,exceptions,18
cbuf_1200_compact_eco2,hold_slack_ns,0.013932
cbuf_1200_compact_eco2,max_delays_ns,0.833
cbuf_1200_compact_eco2,period_ns,0.833
cbuf_1200_compact_eco2,power_mw,91.9354
cbuf_1200_compact_eco2,setup_slack_ns,0.05514
cbuf_1200_compact_eco2,synth_cells,27666
cbuf_1200_compact_eco2,timed_endpoints,39602
cbuf_1200_compact_eco2,wire_length_um,344119
cbuf_1200_eco2,bench_cycles,1076
cbuf_1200_eco2,bench_drain_burst,514
cbuf_1200_eco2,bench_op_per_kcycle,1000
cbuf_1200_eco2,bench_wb_per_kcycle,1000
cbuf_1200_eco2,cell_area_um2,6074.63
cbuf_1200_eco2,core_area_um2,25760.8
cbuf_1200_eco2,die_area_um2,28666
cbuf_1200_eco2,excepted_endpoints,1158
cbuf_1200_eco2,exceptions,18
cbuf_1200_eco2,hold_slack_ns,0.013957
cbuf_1200_eco2,max_delays_ns,0.833
cbuf_1200_eco2,period_ns,0.833
cbuf_1200_eco2,power_mw,91.9391
cbuf_1200_eco2,setup_slack_ns,0.043466
cbuf_1200_eco2,synth_cells,27666
cbuf_1200_eco2,timed_endpoints,39602
cbuf_1200_eco2,wire_length_um,344302
cbuf_1333,bench_cycles,1171
cbuf_1333,bench_drain_burst,514
cbuf_1333,bench_op_per_kcycle,1000
cbuf_1333,bench_wb_per_kcycle,1000
cbuf_1333,cell_area_um2,6206.78
cbuf_1333,core_area_um2,25760.8
cbuf_1333,die_area_um2,28666
cbuf_1333,excepted_endpoints,1150
cbuf_1333,exceptions,13
cbuf_1333,hold_slack_ns,0.014068
cbuf_1333,max_delays_ns,0.75
cbuf_1333,period_ns,0.75
cbuf_1333,power_mw,94.756
cbuf_1333,setup_slack_ns,0.044516
cbuf_1333,synth_cells,27811
cbuf_1333,timed_endpoints,48998
cbuf_1333,wire_length_um,346272
cbuf_1333_eco2,bench_cycles,1171
cbuf_1333_eco2,bench_drain_burst,514
cbuf_1333_eco2,bench_op_per_kcycle,1000
cbuf_1333_eco2,bench_wb_per_kcycle,1000
cbuf_1333_eco2,cell_area_um2,6206.78
cbuf_1333_eco2,core_area_um2,25760.8
cbuf_1333_eco2,die_area_um2,28666
cbuf_1333_eco2,excepted_endpoints,1158
cbuf_1333_eco2,exceptions,17
cbuf_1333_eco2,hold_slack_ns,0.014068
cbuf_1333_eco2,max_delays_ns,0.75
cbuf_1333_eco2,period_ns,0.75
cbuf_1333_eco2,power_mw,94.7562
cbuf_1333_eco2,setup_slack_ns,0.044488
cbuf_1333_eco2,synth_cells,28022
cbuf_1333_eco2,timed_endpoints,49008
cbuf_1333_eco2,wire_length_um,346608
cbuf_eco1,bench_cycles,985
cbuf_eco1,bench_drain_burst,514
cbuf_eco1,bench_op_per_kcycle,1000
cbuf_eco1,bench_wb_per_kcycle,1000
cbuf_eco1,cell_area_um2,5867.66
cbuf_eco1,core_area_um2,25760.8
cbuf_eco1,die_area_um2,28666
cbuf_eco1,excepted_endpoints,1146
cbuf_eco1,exceptions,14
cbuf_eco1,hold_slack_ns,0.013174
cbuf_eco1,max_delays_ns,0.937
cbuf_eco1,period_ns,0.937
cbuf_eco1,power_mw,87.7575
cbuf_eco1,setup_slack_ns,0.050863
cbuf_eco1,synth_cells,27460
cbuf_eco1,timed_endpoints,39273
cbuf_eco1,wire_length_um,338983
