name,figure,value
quelea,bench_cycles,28290
quelea,bench_frame_rate_kfps,32.557
quelea,cell_area_um2,833809
quelea,core_area_um2,4.83956e+06
quelea,die_area_um2,8.73794e+06
quelea,excepted_endpoints,414
quelea,exceptions,19
quelea,hold_slack_ns,0.100037
quelea,max_delays_ns,38
quelea,period_ns,8.333
quelea,power_mw,44.4812
quelea,setup_slack_ns,0.908355
quelea,synth_cells,38347
quelea,timed_endpoints,25689
quelea,wire_length_um,3.44828e+06
