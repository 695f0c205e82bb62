name,figure,value
fmu,bench_merge_sets_per_cycle,8
fmu,bench_resolve_cycles,128
fmu,bench_window_end_ns,387.7
fmu,bench_window_start_ns,25
fmu,cell_area_um2,4548.52
fmu,core_area_um2,125019
fmu,die_area_um2,126645
fmu,excepted_endpoints,310
fmu,exceptions,12
fmu,hold_slack_ns,0.009048
fmu,max_delays_ns,0.9
fmu,period_ns,0.909
fmu,power_mw,530.949
fmu,setup_slack_ns,0.023237
fmu,synth_cells,16550
fmu,timed_endpoints,28516
fmu,wire_length_um,729440
fmu_part,bench_merge_sets_per_cycle,8
fmu_part,bench_resolve_cycles,128
fmu_part,bench_window_end_ns,387.7
fmu_part,bench_window_start_ns,25
fmu_part,cell_area_um2,3177.83
fmu_part,core_area_um2,9825.75
fmu_part,die_area_um2,10262
fmu_part,excepted_endpoints,0
fmu_part,exceptions,4
fmu_part,hold_slack_ns,0.003082
fmu_part,period_ns,0.909
fmu_part,power_mw,64.1287
fmu_part,setup_slack_ns,0.023926
fmu_part,synth_cells,19046
fmu_part,timed_endpoints,14814
fmu_part,wire_length_um,196751
