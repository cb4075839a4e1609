name,figure,value
rob,bench_completion_to_commit_cycles,5
rob,bench_fault_to_redirect_cycles,5
rob,bench_retired_groups_per_kcycle,1000
rob,cell_area_um2,1908.65
rob,core_area_um2,96639.5
rob,die_area_um2,96648
rob,excepted_endpoints,320
rob,exceptions,14
rob,hold_slack_ns,0.009741
rob,max_delays_ns,15.909
rob,period_ns,0.909
rob,power_mw,193.507
rob,setup_slack_ns,0.034314
rob,synth_cells,4829
rob,timed_endpoints,16470
rob,wire_length_um,631458
rob_eco,bench_completion_to_commit_cycles,5
rob_eco,bench_fault_to_redirect_cycles,5
rob_eco,bench_retired_groups_per_kcycle,1000
rob_eco,cell_area_um2,1908.65
rob_eco,core_area_um2,96639.5
rob_eco,die_area_um2,96648
rob_eco,eco_changed_cells,0
rob_eco,excepted_endpoints,320
rob_eco,exceptions,14
rob_eco,hold_slack_ns,0.009741
rob_eco,max_delays_ns,15.909
rob_eco,period_ns,0.909
rob_eco,power_mw,193.731
rob_eco,setup_slack_ns,0.034314
rob_eco,synth_cells,4829
rob_eco,timed_endpoints,16470
rob_eco,wire_length_um,640304
rob_slice,bench_completion_to_commit_cycles,5
rob_slice,bench_fault_to_redirect_cycles,5
rob_slice,bench_retired_groups_per_kcycle,1000
rob_slice,cell_area_um2,3305.61
rob_slice,core_area_um2,5017.39
rob_slice,die_area_um2,5374.77
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,0.008989
rob_slice,period_ns,0.909
rob_slice,power_mw,22.6129
rob_slice,setup_slack_ns,0.020436
rob_slice,synth_cells,19307
rob_slice,timed_endpoints,10552
rob_slice,wire_length_um,202533
rob_slice_eco,bench_completion_to_commit_cycles,5
rob_slice_eco,bench_fault_to_redirect_cycles,5
rob_slice_eco,bench_retired_groups_per_kcycle,1000
rob_slice_eco,cell_area_um2,3305.61
rob_slice_eco,core_area_um2,5017.39
rob_slice_eco,die_area_um2,5374.77
rob_slice_eco,eco_changed_cells,0
rob_slice_eco,excepted_endpoints,0
rob_slice_eco,exceptions,2
rob_slice_eco,hold_slack_ns,0.008989
rob_slice_eco,period_ns,0.909
rob_slice_eco,power_mw,22.6129
rob_slice_eco,setup_slack_ns,0.020436
rob_slice_eco,synth_cells,19307
rob_slice_eco,timed_endpoints,10552
rob_slice_eco,wire_length_um,202533
