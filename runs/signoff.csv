name,figure,value
tso,bench_first_beat_cycles,9
tso,bench_follow_late_measured_sends,24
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
tso,bench_waiting_first_beat_cycles,13
tso,bench_waiting_sends_late,0
tso,bench_waiting_sends_measured,40
tso,cell_area_um2,25190.5
tso,core_area_um2,75073.8
tso,die_area_um2,77973.9
tso,excepted_endpoints,310
tso,exceptions,14
tso,hold_slack_ns,0.006667
tso,max_delays_ns,10.98
tso,period_ns,0.98
tso,power_mw,167.764
tso,setup_slack_ns,0.02831
tso,synth_cells,121532
tso,timed_endpoints,149975
tso,wire_length_um,1.7787e+06
