name,figure,value
tso,bench_first_beat_cycles,11
tso,bench_one_beat_beats_per_100_cycles,76
tso,bench_psp64k_cycles,1143
tso,cell_area_um2,21549.1
tso,core_area_um2,75073.8
tso,die_area_um2,77973.9
tso,hold_slack_ns,0.005434
tso,period_ns,0.98
tso,power_mw,163.776
tso,setup_slack_ns,0.063224
tso,synth_cells,99529
tso,wire_length_um,1.56158e+06
