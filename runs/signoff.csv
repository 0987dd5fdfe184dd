name,figure,value
donousa_me,bench_active_cycles_pct,90.23
donousa_me,bench_latency_cycles,25
donousa_me,bench_pixels_per_cycle,1
donousa_me,cell_area_um2,702550
donousa_me,core_area_um2,3.21566e+06
donousa_me,die_area_um2,3.24654e+06
donousa_me,excepted_endpoints,15450
donousa_me,exceptions,19
donousa_me,hold_slack_ns,0.04082
donousa_me,max_delays_ns,46.734
donousa_me,period_ns,6.734
donousa_me,power_mw,90.6444
donousa_me,setup_slack_ns,0.04726
donousa_me,synth_cells,40034
donousa_me,timed_endpoints,52021
donousa_me,wire_length_um,2.34968e+06
donousa_me_eco1,bench_active_cycles_pct,90.23
donousa_me_eco1,bench_latency_cycles,25
donousa_me_eco1,bench_pixels_per_cycle,1
donousa_me_eco1,cell_area_um2,697463
donousa_me_eco1,core_area_um2,3.21566e+06
donousa_me_eco1,die_area_um2,3.24654e+06
donousa_me_eco1,excepted_endpoints,14396
donousa_me_eco1,exceptions,19
donousa_me_eco1,hold_slack_ns,0.077819
donousa_me_eco1,max_delays_ns,47.142
donousa_me_eco1,period_ns,7.142
donousa_me_eco1,power_mw,85.9333
donousa_me_eco1,setup_slack_ns,0.167673
donousa_me_eco1,synth_cells,40440
donousa_me_eco1,timed_endpoints,52082
donousa_me_eco1,wire_length_um,2.36651e+06
