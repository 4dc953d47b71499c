name,figure,value
coloane_red,bench_flit_interval_cycles,4
coloane_red,bench_result_latency_cycles,11
coloane_red,cell_area_um2,9296.65
coloane_red,core_area_um2,28578.7
coloane_red,die_area_um2,30100.6
coloane_red,excepted_endpoints,4
coloane_red,exceptions,5
coloane_red,hold_slack_ns,0.002293
coloane_red,max_delays_ns,11.111
coloane_red,period_ns,1.111
coloane_red,power_mw,97.4849
coloane_red,setup_slack_ns,0.006795
coloane_red,synth_cells,58096
coloane_red,timed_endpoints,64608
coloane_red,wire_length_um,509829
coloane_red_release,bench_flit_interval_cycles,4
coloane_red_release,bench_result_latency_cycles,11
coloane_red_release,cell_area_um2,9211.95
coloane_red_release,core_area_um2,28578.7
coloane_red_release,die_area_um2,30100.6
coloane_red_release,excepted_endpoints,4
coloane_red_release,exceptions,5
coloane_red_release,hold_slack_ns,0.002669
coloane_red_release,max_delays_ns,11.111
coloane_red_release,period_ns,1.111
coloane_red_release,power_mw,97.187
coloane_red_release,setup_slack_ns,0.006128
coloane_red_release,synth_cells,58096
coloane_red_release,timed_endpoints,64212
coloane_red_release,wire_length_um,518533
coloane_red_status,bench_flit_interval_cycles,4
coloane_red_status,bench_result_latency_cycles,11
coloane_red_status,cell_area_um2,9296.65
coloane_red_status,core_area_um2,28578.7
coloane_red_status,die_area_um2,30100.6
coloane_red_status,excepted_endpoints,4
coloane_red_status,exceptions,5
coloane_red_status,hold_slack_ns,0.002293
coloane_red_status,max_delays_ns,11.111
coloane_red_status,period_ns,1.111
coloane_red_status,power_mw,97.4862
coloane_red_status,setup_slack_ns,0.006879
coloane_red_status,synth_cells,58137
coloane_red_status,timed_endpoints,64612
coloane_red_status,wire_length_um,510127
