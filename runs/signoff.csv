name,figure,value
ane,bench_samples_per_cycle,6
ane,bench_trigger_latency_cycles,20
ane,bench_trigger_latency_spread_cycles,0
ane,cell_area_um2,1.09634e+06
ane,core_area_um2,3.09107e+06
ane,die_area_um2,3.16871e+06
ane,excepted_endpoints,4130
ane,exceptions,16
ane,hold_slack_ns,0.031434
ane,max_delays_ns,9.615
ane,period_ns,9.615
ane,power_mw,31.1507
ane,setup_slack_ns,0.380209
ane,synth_cells,60094
ane,timed_endpoints,30240
ane,wire_length_um,3.99813e+06
ane_eco,bench_samples_per_cycle,6
ane_eco,bench_trigger_latency_cycles,20
ane_eco,bench_trigger_latency_spread_cycles,0
ane_eco,cell_area_um2,1.09831e+06
ane_eco,core_area_um2,3.09107e+06
ane_eco,die_area_um2,3.16871e+06
ane_eco,excepted_endpoints,4130
ane_eco,exceptions,16
ane_eco,hold_slack_ns,0.030851
ane_eco,max_delays_ns,9.615
ane_eco,period_ns,9.615
ane_eco,power_mw,31.6364
ane_eco,setup_slack_ns,0.163669
ane_eco,synth_cells,59981
ane_eco,timed_endpoints,30240
ane_eco,wire_length_um,4e+06
