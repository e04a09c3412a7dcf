name,figure,value
rtu_lane,bench_cycles,1472
rtu_lane,bench_first_candidate_cycles,59
rtu_lane,bench_lanes,12
rtu_lane,bench_tests_per_kcycle,2400
rtu_lane,cell_area_um2,14100.2
rtu_lane,core_area_um2,25227.8
rtu_lane,die_area_um2,25572.2
rtu_lane,excepted_endpoints,0
rtu_lane,exceptions,2
rtu_lane,hold_slack_ns,0.000102
rtu_lane,period_ns,1.0667
rtu_lane,power_mw,31.3667
rtu_lane,setup_slack_ns,0.005117
rtu_lane,synth_cells,112375
rtu_lane,timed_endpoints,31906
rtu_lane,wire_length_um,433721
rtu_top,bench_cycles,1472
rtu_top,bench_first_candidate_cycles,58
rtu_top,bench_lanes,12
rtu_top,bench_tests_per_kcycle,2400
rtu_top,cell_area_um2,8304.37
rtu_top,core_area_um2,577678
rtu_top,die_area_um2,580995
rtu_top,excepted_endpoints,336
rtu_top,exceptions,16
rtu_top,hold_slack_ns,0.008413
rtu_top,max_delays_ns,16.0667
rtu_top,period_ns,1.0667
rtu_top,power_mw,341.885
rtu_top,setup_slack_ns,-0.004697
rtu_top,synth_cells,32162
rtu_top,tests_per_lane_kcycle,200
rtu_top,timed_endpoints,43396
rtu_top,wire_length_um,1.16201e+06
