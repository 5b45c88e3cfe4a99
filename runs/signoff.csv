name,figure,value
anthem_mlse,bench_latency_cycles,1088
anthem_mlse,bench_samples_per_kcycle,1000
anthem_mlse,cell_area_um2,11517.4
anthem_mlse,core_area_um2,25964.6
anthem_mlse,die_area_um2,26707.6
anthem_mlse,excepted_endpoints,0
anthem_mlse,exceptions,4
anthem_mlse,hold_slack_ns,0.004997
anthem_mlse,period_ns,0.941176
anthem_mlse,power_mw,42.0685
anthem_mlse,setup_slack_ns,0.123107
anthem_mlse,synth_cells,77083
anthem_mlse,timed_endpoints,45718
anthem_mlse,wire_length_um,378191
anthem_mlse_eco1,bench_latency_cycles,1088
anthem_mlse_eco1,bench_samples_per_kcycle,1000
anthem_mlse_eco1,cell_area_um2,11523.7
anthem_mlse_eco1,core_area_um2,25964.6
anthem_mlse_eco1,die_area_um2,26707.6
anthem_mlse_eco1,excepted_endpoints,0
anthem_mlse_eco1,exceptions,4
anthem_mlse_eco1,hold_slack_ns,0.005026
anthem_mlse_eco1,period_ns,0.941176
anthem_mlse_eco1,power_mw,42.0741
anthem_mlse_eco1,setup_slack_ns,0.123081
anthem_mlse_eco1,synth_cells,76954
anthem_mlse_eco1,timed_endpoints,45738
anthem_mlse_eco1,wire_length_um,379826
