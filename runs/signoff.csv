name,figure,value
twe_slice,bench_tests_per_kcycle,4046
twe_slice,cell_area_um2,6174.13
twe_slice,core_area_um2,20544.1
twe_slice,die_area_um2,20800
twe_slice,excepted_endpoints,0
twe_slice,exceptions,2
twe_slice,hold_slack_ns,0.002609
twe_slice,period_ns,1.176
twe_slice,power_mw,76.8406
twe_slice,setup_slack_ns,0.037965
twe_slice,synth_cells,30914
twe_slice,timed_endpoints,36378
twe_slice,wire_length_um,360241
twe_top,bench_tests_per_kcycle,4046
twe_top,cell_area_um2,8909.84
twe_top,core_area_um2,236012
twe_top,die_area_um2,237170
twe_top,excepted_endpoints,328
twe_top,exceptions,10
twe_top,hold_slack_ns,0.002951
twe_top,max_delays_ns,1.176
twe_top,period_ns,1.176
twe_top,power_mw,626.972
twe_top,setup_slack_ns,0.111739
twe_top,synth_cells,32596
twe_top,timed_endpoints,64134
twe_top,wire_length_um,1.00293e+06
