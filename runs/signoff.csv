name,figure,value
coloane_red,bench_flit_interval_cycles,4
coloane_red,bench_result_latency_cycles,11
coloane_red,cell_area_um2,9165.6
coloane_red,core_area_um2,28578.7
coloane_red,die_area_um2,30100.6
coloane_red,excepted_endpoints,4
coloane_red,exceptions,5
coloane_red,hold_slack_ns,0.004006
coloane_red,max_delays_ns,11.111
coloane_red,period_ns,1.111
coloane_red,power_mw,97.1285
coloane_red,setup_slack_ns,0.008372
coloane_red,synth_cells,58365
coloane_red,timed_endpoints,64142
coloane_red,wire_length_um,512358
