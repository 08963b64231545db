name,figure,value
ane,bench_samples_per_cycle,6
ane,bench_trigger_latency_cycles,20
ane,bench_trigger_latency_spread_cycles,0
ane,cell_area_um2,1.09828e+06
ane,core_area_um2,3.09107e+06
ane,die_area_um2,3.16871e+06
ane,excepted_endpoints,600
ane,exceptions,14
ane,hold_slack_ns,-0.362649
ane,max_delays_ns,9.615
ane,period_ns,9.615
ane,power_mw,32.7216
ane,setup_slack_ns,-3.98959
ane,synth_cells,59968
ane,timed_endpoints,30173
ane,wire_length_um,4.29779e+06
