name,figure,value
anthem_mlse,bench_latency_cycles,1088
anthem_mlse,bench_samples_per_kcycle,1000
anthem_mlse,cell_area_um2,15326.5
anthem_mlse,core_area_um2,33034.8
anthem_mlse,die_area_um2,33872.3
anthem_mlse,excepted_endpoints,0
anthem_mlse,exceptions,4
anthem_mlse,hold_slack_ns,0.005609
anthem_mlse,period_ns,0.941176
anthem_mlse,power_mw,47.0886
anthem_mlse,setup_slack_ns,0.084167
anthem_mlse,synth_cells,116623
anthem_mlse,timed_endpoints,45956
anthem_mlse,wire_length_um,512184
