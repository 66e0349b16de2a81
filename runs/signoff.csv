name,figure,value
motion_estimator,bench_bound_cycles_per_mb,546
motion_estimator,bench_cycles_per_mb,585
motion_estimator,bench_passes,1057
motion_estimator,bench_search_cycles_per_mb,362
motion_estimator,cell_area_um2,3.52973e+06
motion_estimator,core_area_um2,6.75706e+06
motion_estimator,die_area_um2,6.89501e+06
motion_estimator,excepted_endpoints,0
motion_estimator,exceptions,4
motion_estimator,hold_slack_ns,0.067443
motion_estimator,period_ns,6.45
motion_estimator,power_mw,248.826
motion_estimator,setup_slack_ns,0.158198
motion_estimator,synth_cells,129460
motion_estimator,timed_endpoints,147542
motion_estimator,wire_length_um,1.38892e+07
motion_estimator_eco,bench_bound_cycles_per_mb,546
motion_estimator_eco,bench_cycles_per_mb,585
motion_estimator_eco,bench_passes,1057
motion_estimator_eco,bench_search_cycles_per_mb,362
motion_estimator_eco,cell_area_um2,3.58166e+06
motion_estimator_eco,core_area_um2,6.75706e+06
motion_estimator_eco,die_area_um2,6.89501e+06
motion_estimator_eco,excepted_endpoints,0
motion_estimator_eco,exceptions,4
motion_estimator_eco,hold_slack_ns,0.078945
motion_estimator_eco,period_ns,6.45
motion_estimator_eco,power_mw,263.135
motion_estimator_eco,setup_slack_ns,0.22241
motion_estimator_eco,synth_cells,129407
motion_estimator_eco,timed_endpoints,146608
motion_estimator_eco,wire_length_um,1.37098e+07
