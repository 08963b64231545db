name,figure,value
ane,bench_samples_per_cycle,6
ane,bench_trigger_latency_cycles,20
ane,bench_trigger_latency_spread_cycles,0
ane,cell_area_um2,1.09953e+06
ane,core_area_um2,3.09107e+06
ane,die_area_um2,3.16871e+06
ane,excepted_endpoints,4126
ane,exceptions,16
ane,hold_slack_ns,0.030242
ane,max_delays_ns,9.615
ane,period_ns,9.615
ane,power_mw,31.4521
ane,setup_slack_ns,0.196287
ane,synth_cells,59968
ane,timed_endpoints,30225
ane,wire_length_um,4.03194e+06
ane_eco,bench_samples_per_cycle,6
ane_eco,bench_trigger_latency_cycles,20
ane_eco,bench_trigger_latency_spread_cycles,0
ane_eco,cell_area_um2,1.10149e+06
ane_eco,core_area_um2,3.09107e+06
ane_eco,die_area_um2,3.16871e+06
ane_eco,excepted_endpoints,4126
ane_eco,exceptions,16
ane_eco,hold_slack_ns,0.031548
ane_eco,max_delays_ns,9.615
ane_eco,period_ns,9.615
ane_eco,power_mw,31.9483
ane_eco,setup_slack_ns,0.124779
ane_eco,synth_cells,59984
ane_eco,timed_endpoints,30225
ane_eco,wire_length_um,4.03401e+06
