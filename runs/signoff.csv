name,figure,value
prach_corr,bench_occasion_cycles,13312
prach_corr,cell_area_um2,5570.95
prach_corr,core_area_um2,18196.9
prach_corr,die_area_um2,18796.3
prach_corr,excepted_endpoints,12
prach_corr,exceptions,8
prach_corr,hold_slack_ns,0.00793
prach_corr,max_delays_ns,0.941
prach_corr,period_ns,0.941
prach_corr,power_mw,74.3771
prach_corr,setup_slack_ns,0.015564
prach_corr,synth_cells,41919
prach_corr,timed_endpoints,39326
prach_corr,wire_length_um,179156
