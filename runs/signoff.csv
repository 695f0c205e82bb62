name,figure,value
fmu,bench_merge_sets_per_cycle,8
fmu,bench_resolve_cycles,128
fmu,bench_window_end_ns,387.7
fmu,bench_window_start_ns,25
fmu,cell_area_um2,4744.52
fmu,core_area_um2,125019
fmu,die_area_um2,126645
fmu,excepted_endpoints,310
fmu,exceptions,12
fmu,hold_slack_ns,8e-05
fmu,max_delays_ns,0.9
fmu,period_ns,0.909
fmu,power_mw,541.629
fmu,setup_slack_ns,0.030348
fmu,synth_cells,16550
fmu,timed_endpoints,28516
fmu,wire_length_um,732675
fmu_part,bench_merge_sets_per_cycle,8
fmu_part,bench_resolve_cycles,128
fmu_part,bench_window_end_ns,387.7
fmu_part,bench_window_start_ns,25
fmu_part,cell_area_um2,3214.82
fmu_part,core_area_um2,9825.75
fmu_part,die_area_um2,10262
fmu_part,excepted_endpoints,0
fmu_part,exceptions,4
fmu_part,hold_slack_ns,0.007143
fmu_part,period_ns,0.909
fmu_part,power_mw,65.3814
fmu_part,setup_slack_ns,0.032396
fmu_part,synth_cells,19013
fmu_part,timed_endpoints,14784
fmu_part,wire_length_um,187378
