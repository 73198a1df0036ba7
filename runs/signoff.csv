name,figure,value
kbd_engine,bench_mvectors_per_s,117.54
kbd_engine,bench_steady_end_ns,4092
kbd_engine,bench_steady_start_ns,1913.9
kbd_engine,cell_area_um2,6858.91
kbd_engine,core_area_um2,28797.7
kbd_engine,die_area_um2,31810.4
kbd_engine,excepted_endpoints,0
kbd_engine,exceptions,1
kbd_engine,hold_slack_ns,0.010341
kbd_engine,period_ns,0.709
kbd_engine,power_mw,39.5342
kbd_engine,setup_slack_ns,0.014489
kbd_engine,synth_cells,34505
kbd_engine,timed_endpoints,47673
kbd_engine,wire_length_um,331827
