name,figure,value
ite_slice,bench_command_gap_cycles,0
ite_slice,bench_sustained_cycles,4000
ite_slice,bench_sustained_ios,1000
ite_slice,cell_area_um2,1.1935e+06
ite_slice,core_area_um2,2.32025e+06
ite_slice,die_area_um2,2.3493e+06
ite_slice,excepted_endpoints,6954
ite_slice,exceptions,10
ite_slice,hold_slack_ns,0.06098
ite_slice,max_delays_ns,67.142
ite_slice,period_ns,7.142
ite_slice,power_mw,54.6482
ite_slice,setup_slack_ns,0.061386
ite_slice,synth_cells,80466
ite_slice,timed_endpoints,32969
ite_slice,wire_length_um,6.80006e+06
ite_top,bench_command_gap_cycles,0
ite_top,bench_sustained_cycles,4000
ite_top,bench_sustained_ios,1000
ite_top,cell_area_um2,1.69934e+06
ite_top,core_area_um2,2.21489e+07
ite_top,cycles_per_io,4
ite_top,die_area_um2,2.23686e+07
ite_top,excepted_endpoints,14532
ite_top,exceptions,13
ite_top,hold_slack_ns,0.047351
ite_top,max_delays_ns,67.142
ite_top,period_ns,7.142
ite_top,power_mw,347.124
ite_top,setup_slack_ns,-0.280266
ite_top,synth_cells,101944
ite_top,timed_endpoints,77259
ite_top,wire_length_um,1.40541e+07
