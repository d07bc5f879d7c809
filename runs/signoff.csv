name,figure,value
tso,bench_first_beat_cycles,9
tso,bench_follow_stalls_measured_sends,24
tso,bench_one_beat_beats_per_100_cycles,100
tso,bench_psp64k_cycles,1141
tso,bench_psp_rate_2_beat_sends_8_flows,100
tso,bench_psp_rate_2_beat_sends_one_flow,100
tso,bench_psp_rate_4_beat_sends_8_flows,100
tso,bench_psp_rate_4_beat_sends_one_flow,100
tso,bench_tcp_rate_2_beat_sends_8_flows,100
tso,bench_tcp_rate_2_beat_sends_one_flow,100
tso,bench_tcp_rate_4_beat_sends_8_flows,100
tso,bench_tcp_rate_4_beat_sends_one_flow,100
tso,bench_tcp_rate_8_beat_sends_8_flows,100
tso,bench_tcp_rate_8_beat_sends_one_flow,100
tso,cell_area_um2,24624.5
tso,core_area_um2,75073.8
tso,die_area_um2,77973.9
tso,excepted_endpoints,310
tso,exceptions,14
tso,hold_slack_ns,0.002642
tso,max_delays_ns,10.98
tso,period_ns,0.98
tso,power_mw,167.341
tso,setup_slack_ns,0.035371
tso,synth_cells,117805
tso,timed_endpoints,149813
tso,wire_length_um,1.71706e+06
tso_eco,bench_first_beat_cycles,9
tso_eco,bench_follow_stalls_measured_sends,24
tso_eco,bench_one_beat_beats_per_100_cycles,100
tso_eco,bench_psp64k_cycles,1141
tso_eco,bench_psp_rate_2_beat_sends_8_flows,100
tso_eco,bench_psp_rate_2_beat_sends_one_flow,100
tso_eco,bench_psp_rate_4_beat_sends_8_flows,100
tso_eco,bench_psp_rate_4_beat_sends_one_flow,100
tso_eco,bench_tcp_rate_2_beat_sends_8_flows,100
tso_eco,bench_tcp_rate_2_beat_sends_one_flow,100
tso_eco,bench_tcp_rate_4_beat_sends_8_flows,100
tso_eco,bench_tcp_rate_4_beat_sends_one_flow,100
tso_eco,bench_tcp_rate_8_beat_sends_8_flows,100
tso_eco,bench_tcp_rate_8_beat_sends_one_flow,100
tso_eco,cell_area_um2,24627
tso_eco,core_area_um2,75073.8
tso_eco,die_area_um2,77973.9
tso_eco,excepted_endpoints,310
tso_eco,exceptions,14
tso_eco,hold_slack_ns,0.008843
tso_eco,max_delays_ns,10.94
tso_eco,period_ns,0.94
tso_eco,power_mw,173.176
tso_eco,setup_slack_ns,0.010571
tso_eco,synth_cells,117805
tso_eco,timed_endpoints,149813
tso_eco,wire_length_um,1.71708e+06
