name,figure,value
simeulue_cse,bench_accesses_per_cycle,2
simeulue_cse,bench_latency_cycles,11
simeulue_cse,cell_area_um2,12927.4
simeulue_cse,core_area_um2,130203
simeulue_cse,die_area_um2,132417
simeulue_cse,excepted_endpoints,171
simeulue_cse,exceptions,9
simeulue_cse,hold_slack_ns,0.003442
simeulue_cse,max_delays_ns,6.5
simeulue_cse,period_ns,1
simeulue_cse,power_mw,110.261
simeulue_cse,setup_slack_ns,0.009588
simeulue_cse,synth_cells,61936
simeulue_cse,timed_endpoints,68584
simeulue_cse,wire_length_um,1.41694e+06
