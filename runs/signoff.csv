name,figure,value
prach_corr,bench_occasion_cycles,13312
prach_corr,cell_area_um2,5588.5
prach_corr,core_area_um2,18196.9
prach_corr,die_area_um2,18796.3
prach_corr,excepted_endpoints,12
prach_corr,exceptions,7
prach_corr,hold_slack_ns,0.007972
prach_corr,max_delays_ns,0.941
prach_corr,period_ns,0.941
prach_corr,power_mw,39.1141
prach_corr,setup_slack_ns,0.012111
prach_corr,synth_cells,42153
prach_corr,timed_endpoints,43881
prach_corr,wire_length_um,180741
prach_top,bench_occasion_cycles,13312
prach_top,cell_area_um2,6308.27
prach_top,core_area_um2,183053
prach_top,die_area_um2,193083
prach_top,excepted_endpoints,10278
prach_top,exceptions,9
prach_top,hold_slack_ns,-0.001789
prach_top,max_delays_ns,7.823
prach_top,period_ns,0.941
prach_top,power_mw,339.061
prach_top,setup_slack_ns,-0.021393
prach_top,synth_cells,31449
prach_top,timed_endpoints,65027
prach_top,wire_length_um,615848
