name,figure,value
donousa_me,bench_active_cycles_pct,90.23
donousa_me,bench_latency_cycles,25
donousa_me,bench_pixels_per_cycle,1
donousa_me,cell_area_um2,729075
donousa_me,core_area_um2,3.21566e+06
donousa_me,die_area_um2,3.24654e+06
donousa_me,excepted_endpoints,13776
donousa_me,exceptions,19
donousa_me,hold_slack_ns,0.065538
donousa_me,max_delays_ns,47.142
donousa_me,period_ns,7.142
donousa_me,power_mw,118.064
donousa_me,setup_slack_ns,0.151202
donousa_me,synth_cells,39377
donousa_me,timed_endpoints,51120
donousa_me,wire_length_um,2.32987e+06
