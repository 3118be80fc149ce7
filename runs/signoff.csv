name,figure,value
asd_top-base,bench_busy_end_ns,621166
asd_top-base,bench_busy_start_ns,287846
asd_top-base,bench_group_cycles,9792
asd_top-base,bench_idle_end_ns,644269
asd_top-base,bench_idle_start_ns,624269
asd_top-base,cell_area_um2,814098
asd_top-base,core_area_um2,3.552e+06
asd_top-base,die_area_um2,3.6998e+06
asd_top-base,excepted_endpoints,364
asd_top-base,exceptions,16
asd_top-base,hold_slack_ns,0.033999
asd_top-base,max_delays_ns,48.51
asd_top-base,period_ns,8.51
asd_top-base,power_mw,37.297
asd_top-base,setup_slack_ns,0.427647
asd_top-base,synth_cells,37118
asd_top-base,timed_endpoints,23781
asd_top-base,wire_length_um,2.53718e+06
asd_top-eco,bench_busy_end_ns,621166
asd_top-eco,bench_busy_start_ns,287846
asd_top-eco,bench_group_cycles,9792
asd_top-eco,bench_idle_end_ns,644269
asd_top-eco,bench_idle_start_ns,624269
asd_top-eco,cell_area_um2,814657
asd_top-eco,core_area_um2,3.552e+06
asd_top-eco,die_area_um2,3.6998e+06
asd_top-eco,excepted_endpoints,364
asd_top-eco,exceptions,16
asd_top-eco,hold_slack_ns,0.031364
asd_top-eco,max_delays_ns,48.51
asd_top-eco,period_ns,8.51
asd_top-eco,power_mw,37.3062
asd_top-eco,setup_slack_ns,0.427641
asd_top-eco,synth_cells,37093
asd_top-eco,timed_endpoints,23786
asd_top-eco,wire_length_um,2.54683e+06
