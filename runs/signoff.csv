name,figure,value
twe_slice,bench_tests_per_kcycle,4240
twe_slice,cell_area_um2,6439.07
twe_slice,core_area_um2,20544.1
twe_slice,die_area_um2,20800
twe_slice,excepted_endpoints,0
twe_slice,exceptions,2
twe_slice,hold_slack_ns,0.001764
twe_slice,period_ns,1.176
twe_slice,power_mw,77.1628
twe_slice,setup_slack_ns,0.049292
twe_slice,synth_cells,31934
twe_slice,timed_endpoints,37942
twe_slice,wire_length_um,351084
twe_top,bench_tests_per_kcycle,4240
twe_top,cell_area_um2,8936.27
twe_top,core_area_um2,236012
twe_top,die_area_um2,237170
twe_top,excepted_endpoints,328
twe_top,exceptions,10
twe_top,hold_slack_ns,0.001905
twe_top,max_delays_ns,1.176
twe_top,period_ns,1.176
twe_top,power_mw,630.174
twe_top,setup_slack_ns,0.074809
twe_top,synth_cells,32800
twe_top,timed_endpoints,64250
twe_top,wire_length_um,998660
