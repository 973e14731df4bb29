name,figure,value
ite_slice,bench_command_gap_cycles,1
ite_slice,bench_sustained_cycles,4000
ite_slice,bench_sustained_ios,1000
ite_slice,cell_area_um2,1.11903e+06
ite_slice,core_area_um2,2.3404e+06
ite_slice,die_area_um2,2.36925e+06
ite_slice,excepted_endpoints,6582
ite_slice,exceptions,10
ite_slice,hold_slack_ns,-0.833697
ite_slice,max_delays_ns,67.142
ite_slice,period_ns,7.142
ite_slice,power_mw,50.7809
ite_slice,setup_slack_ns,-2.34675
ite_slice,synth_cells,75893
ite_slice,timed_endpoints,30938
ite_slice,wire_length_um,6.22815e+06
ite_top,excepted_endpoints,13386
ite_top,exceptions,13
ite_top,max_delays_ns,67.142
ite_top,power_mw,328.947
ite_top,timed_endpoints,72496
ite_top,wire_length_um,1.27992e+07
