name,figure,value
ite_slice,bench_command_gap_cycles,1
ite_slice,bench_sustained_cycles,4000
ite_slice,bench_sustained_ios,1000
ite_slice,cell_area_um2,1.13085e+06
ite_slice,core_area_um2,2.3404e+06
ite_slice,die_area_um2,2.36925e+06
ite_slice,excepted_endpoints,6750
ite_slice,exceptions,10
ite_slice,hold_slack_ns,-0.023257
ite_slice,max_delays_ns,67.142
ite_slice,period_ns,7.142
ite_slice,power_mw,51.7427
ite_slice,setup_slack_ns,-0.031909
ite_slice,synth_cells,77430
ite_slice,timed_endpoints,31467
ite_slice,wire_length_um,6.13481e+06
ite_top,bench_command_gap_cycles,1
ite_top,bench_sustained_cycles,4000
ite_top,bench_sustained_ios,1000
ite_top,cell_area_um2,1.44337e+06
ite_top,core_area_um2,2.23232e+07
ite_top,cycles_per_io,4
ite_top,die_area_um2,2.25386e+07
ite_top,excepted_endpoints,13284
ite_top,exceptions,13
ite_top,hold_slack_ns,-0.114223
ite_top,max_delays_ns,67.142
ite_top,period_ns,7.142
ite_top,power_mw,327.21
ite_top,setup_slack_ns,-0.217066
ite_top,synth_cells,84838
ite_top,timed_endpoints,72087
ite_top,wire_length_um,1.15742e+07
