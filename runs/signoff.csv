name,figure,value
coloane_red,bench_flit_interval_cycles,4
coloane_red,bench_result_latency_cycles,11
coloane_red,cell_area_um2,9550.22
coloane_red,core_area_um2,28578.7
coloane_red,die_area_um2,30100.6
coloane_red,excepted_endpoints,4
coloane_red,exceptions,6
coloane_red,hold_slack_ns,0.004339
coloane_red,max_delays_ns,11.111
coloane_red,period_ns,1.111
coloane_red,power_mw,100.571
coloane_red,setup_slack_ns,0.005137
coloane_red,synth_cells,58365
coloane_red,timed_endpoints,51894
coloane_red,wire_length_um,519966
