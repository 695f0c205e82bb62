name,figure,value
fmu,bench_merge_sets_per_cycle,8
fmu,bench_resolve_cycles,128
fmu,bench_window_end_ns,387.7
fmu,bench_window_start_ns,25
fmu,cell_area_um2,4591.26
fmu,core_area_um2,123351
fmu,die_area_um2,124966
fmu,excepted_endpoints,310
fmu,exceptions,12
fmu,hold_slack_ns,0.008114
fmu,max_delays_ns,0.874
fmu,period_ns,0.909
fmu,power_mw,529.347
fmu,setup_slack_ns,0.086205
fmu,synth_cells,16555
fmu,timed_endpoints,28546
fmu,wire_length_um,718898
fmu_1200,bench_merge_sets_per_cycle,8
fmu_1200,bench_resolve_cycles,128
fmu_1200,bench_window_end_ns,356.9
fmu_1200,bench_window_start_ns,24.6
fmu_1200,cell_area_um2,4591.26
fmu_1200,core_area_um2,123351
fmu_1200,die_area_um2,124966
fmu_1200,excepted_endpoints,310
fmu_1200,exceptions,12
fmu_1200,hold_slack_ns,0.008114
fmu_1200,max_delays_ns,0.798
fmu_1200,period_ns,0.833
fmu_1200,power_mw,576.955
fmu_1200,setup_slack_ns,0.010205
fmu_1200,synth_cells,16555
fmu_1200,timed_endpoints,28546
fmu_1200,wire_length_um,718898
fmu_eco,bench_merge_sets_per_cycle,8
fmu_eco,bench_resolve_cycles,128
fmu_eco,bench_window_end_ns,387.7
fmu_eco,bench_window_start_ns,25
fmu_eco,cell_area_um2,4608.1
fmu_eco,core_area_um2,125019
fmu_eco,die_area_um2,126645
fmu_eco,excepted_endpoints,310
fmu_eco,exceptions,12
fmu_eco,hold_slack_ns,0.009897
fmu_eco,max_delays_ns,0.9
fmu_eco,period_ns,0.909
fmu_eco,power_mw,531.136
fmu_eco,setup_slack_ns,0.013788
fmu_eco,synth_cells,16462
fmu_eco,timed_endpoints,28516
fmu_eco,wire_length_um,733334
fmu_part,bench_merge_sets_per_cycle,8
fmu_part,bench_resolve_cycles,128
fmu_part,bench_window_end_ns,387.7
fmu_part,bench_window_start_ns,25
fmu_part,cell_area_um2,3083.9
fmu_part,core_area_um2,9629.8
fmu_part,die_area_um2,10061.8
fmu_part,excepted_endpoints,0
fmu_part,exceptions,4
fmu_part,hold_slack_ns,0.005205
fmu_part,period_ns,0.909
fmu_part,power_mw,63.9947
fmu_part,setup_slack_ns,0.090921
fmu_part,synth_cells,18399
fmu_part,timed_endpoints,14814
fmu_part,wire_length_um,186546
fmu_part_1200,bench_merge_sets_per_cycle,8
fmu_part_1200,bench_resolve_cycles,128
fmu_part_1200,bench_window_end_ns,356.9
fmu_part_1200,bench_window_start_ns,24.6
fmu_part_1200,cell_area_um2,3083.9
fmu_part_1200,core_area_um2,9629.8
fmu_part_1200,die_area_um2,10061.8
fmu_part_1200,excepted_endpoints,0
fmu_part_1200,exceptions,4
fmu_part_1200,hold_slack_ns,0.005205
fmu_part_1200,period_ns,0.833
fmu_part_1200,power_mw,69.7549
fmu_part_1200,setup_slack_ns,0.015239
fmu_part_1200,synth_cells,18399
fmu_part_1200,timed_endpoints,14814
fmu_part_1200,wire_length_um,186546
fmu_part_eco,bench_merge_sets_per_cycle,8
fmu_part_eco,bench_resolve_cycles,128
fmu_part_eco,bench_window_end_ns,387.7
fmu_part_eco,bench_window_start_ns,25
fmu_part_eco,cell_area_um2,3242.43
fmu_part_eco,core_area_um2,9825.75
fmu_part_eco,die_area_um2,10262
fmu_part_eco,excepted_endpoints,0
fmu_part_eco,exceptions,4
fmu_part_eco,hold_slack_ns,0.007373
fmu_part_eco,period_ns,0.909
fmu_part_eco,power_mw,64.2031
fmu_part_eco,setup_slack_ns,0.029564
fmu_part_eco,synth_cells,19627
fmu_part_eco,timed_endpoints,14814
fmu_part_eco,wire_length_um,196931
