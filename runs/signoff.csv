name,figure,value
anthem_mlse,bench_latency_cycles,1088
anthem_mlse,bench_samples_per_kcycle,1000
anthem_mlse,cell_area_um2,11739.7
anthem_mlse,core_area_um2,25964.6
anthem_mlse,die_area_um2,26707.6
anthem_mlse,excepted_endpoints,0
anthem_mlse,exceptions,4
anthem_mlse,hold_slack_ns,0.005048
anthem_mlse,period_ns,0.941176
anthem_mlse,power_mw,42.6032
anthem_mlse,setup_slack_ns,0.122509
anthem_mlse,synth_cells,79066
anthem_mlse,timed_endpoints,45940
anthem_mlse,wire_length_um,379301
anthem_mlse_eco1,bench_latency_cycles,1088
anthem_mlse_eco1,bench_samples_per_kcycle,1000
anthem_mlse_eco1,cell_area_um2,11746.1
anthem_mlse_eco1,core_area_um2,25964.6
anthem_mlse_eco1,die_area_um2,26707.6
anthem_mlse_eco1,excepted_endpoints,0
anthem_mlse_eco1,exceptions,4
anthem_mlse_eco1,hold_slack_ns,0.005062
anthem_mlse_eco1,period_ns,0.941176
anthem_mlse_eco1,power_mw,42.6072
anthem_mlse_eco1,setup_slack_ns,0.122485
anthem_mlse_eco1,synth_cells,78937
anthem_mlse_eco1,timed_endpoints,45960
anthem_mlse_eco1,wire_length_um,380977
anthem_mlse_eco2,bench_latency_cycles,1088
anthem_mlse_eco2,bench_samples_per_kcycle,1000
anthem_mlse_eco2,cell_area_um2,11746.1
anthem_mlse_eco2,core_area_um2,25964.6
anthem_mlse_eco2,die_area_um2,26707.6
anthem_mlse_eco2,excepted_endpoints,0
anthem_mlse_eco2,exceptions,4
anthem_mlse_eco2,hold_slack_ns,0.005149
anthem_mlse_eco2,period_ns,0.941176
anthem_mlse_eco2,power_mw,42.6093
anthem_mlse_eco2,setup_slack_ns,0.12307
anthem_mlse_eco2,synth_cells,78796
anthem_mlse_eco2,timed_endpoints,45970
anthem_mlse_eco2,wire_length_um,381472
anthem_mlse_eco3,bench_latency_cycles,1088
anthem_mlse_eco3,bench_samples_per_kcycle,1000
anthem_mlse_eco3,cell_area_um2,11746.1
anthem_mlse_eco3,core_area_um2,25964.6
anthem_mlse_eco3,die_area_um2,26707.6
anthem_mlse_eco3,excepted_endpoints,0
anthem_mlse_eco3,exceptions,4
anthem_mlse_eco3,hold_slack_ns,0.005149
anthem_mlse_eco3,period_ns,0.941176
anthem_mlse_eco3,power_mw,42.6093
anthem_mlse_eco3,setup_slack_ns,0.12307
anthem_mlse_eco3,synth_cells,78796
anthem_mlse_eco3,timed_endpoints,45970
anthem_mlse_eco3,wire_length_um,381472
