name,figure,value
kbd_engine,bench_mvectors_per_s,14.69
kbd_engine,bench_steady_end_ns,4193.7
kbd_engine,bench_steady_start_ns,994.7
kbd_engine,cell_area_um2,6938.88
kbd_engine,core_area_um2,28797.7
kbd_engine,die_area_um2,31810.4
kbd_engine,excepted_endpoints,0
kbd_engine,exceptions,1
kbd_engine,hold_slack_ns,0.003414
kbd_engine,period_ns,0.709
kbd_engine,power_mw,42.3563
kbd_engine,setup_slack_ns,0.008963
kbd_engine,synth_cells,34505
kbd_engine,timed_endpoints,47673
kbd_engine,wire_length_um,333965
kbd_top,bench_mvectors_per_s,117.54
kbd_top,bench_reset_to_ready_clk_max,21
kbd_top,bench_steady_end_ns,4092
kbd_top,bench_steady_start_ns,1913.9
kbd_top,cell_area_um2,12255.9
kbd_top,core_area_um2,480887
kbd_top,die_area_um2,481346
kbd_top,excepted_endpoints,744
kbd_top,exceptions,13
kbd_top,hold_slack_ns,0.001727
kbd_top,max_delays_ns,0.709
kbd_top,period_ns,0.709
kbd_top,power_mw,358.72
kbd_top,setup_slack_ns,0.020154
kbd_top,synth_cells,52513
kbd_top,timed_endpoints,103875
kbd_top,wire_length_um,1.32845e+06
