name,figure,value
quelea,bench_cycles,28290
quelea,bench_frame_rate_kfps,32.557
quelea,cell_area_um2,892380
quelea,core_area_um2,4.82281e+06
quelea,die_area_um2,8.73794e+06
quelea,excepted_endpoints,414
quelea,exceptions,20
quelea,hold_slack_ns,0.050115
quelea,max_delays_ns,38
quelea,period_ns,8.333
quelea,power_mw,66.711
quelea,setup_slack_ns,0.174713
quelea,synth_cells,39941
quelea,timed_endpoints,18512
quelea,wire_length_um,3.52019e+06
