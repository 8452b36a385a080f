name,figure,value
dbf_tile,bench_cascade_latency,3
dbf_tile,cell_area_um2,3026.01
dbf_tile,core_area_um2,5136.71
dbf_tile,die_area_um2,5469.95
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,2
dbf_tile,hold_slack_ns,0.01062
dbf_tile,period_ns,0.8138
dbf_tile,power_mw,14.8831
dbf_tile,setup_slack_ns,0.023233
dbf_tile,synth_cells,17622
dbf_tile,timed_endpoints,12030
dbf_tile,wire_length_um,101879
dbf_top,bench_symbol_cycles,38057
dbf_top,cell_area_um2,4753.65
dbf_top,core_area_um2,94180.2
dbf_top,die_area_um2,97117.8
dbf_top,excepted_endpoints,308
dbf_top,exceptions,10
dbf_top,hold_slack_ns,0.008555
dbf_top,max_delays_ns,10.8138
dbf_top,period_ns,0.8138
dbf_top,power_mw,189.94
dbf_top,setup_slack_ns,0.013015
dbf_top,synth_cells,19341
dbf_top,timed_endpoints,28076
dbf_top,wire_length_um,331851
dbf_top_eco1,bench_symbol_cycles,38057
dbf_top_eco1,cell_area_um2,4801.59
dbf_top_eco1,core_area_um2,94180.2
dbf_top_eco1,die_area_um2,97117.8
dbf_top_eco1,excepted_endpoints,308
dbf_top_eco1,exceptions,10
dbf_top_eco1,hold_slack_ns,0.006426
dbf_top_eco1,max_delays_ns,10.8138
dbf_top_eco1,period_ns,0.8138
dbf_top_eco1,power_mw,190.032
dbf_top_eco1,setup_slack_ns,0.007954
dbf_top_eco1,synth_cells,19361
dbf_top_eco1,timed_endpoints,28176
dbf_top_eco1,wire_length_um,340583
dbf_top_fp2,bench_symbol_cycles,38057
dbf_top_fp2,cell_area_um2,4930.52
dbf_top_fp2,core_area_um2,86537.9
dbf_top_fp2,die_area_um2,89307.6
dbf_top_fp2,excepted_endpoints,1756
dbf_top_fp2,exceptions,11
dbf_top_fp2,hold_slack_ns,0.007374
dbf_top_fp2,max_delays_ns,10.8138
dbf_top_fp2,multicycles,3
dbf_top_fp2,period_ns,0.8138
dbf_top_fp2,power_mw,190.179
dbf_top_fp2,setup_slack_ns,0.011651
dbf_top_fp2,synth_cells,19515
dbf_top_fp2,timed_endpoints,33458
dbf_top_fp2,wire_length_um,371210
