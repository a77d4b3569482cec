name,figure,value
vfu,bench_accumulate_interval_cycles,2
vfu,bench_fma_issues_per_cycle,0.9844
vfu,bench_issue_to_write_cycles,12
vfu,cell_area_um2,4937.5
vfu,core_area_um2,157680
vfu,die_area_um2,161337
vfu,excepted_endpoints,300
vfu,exceptions,11
vfu,hold_slack_ns,0.010481
vfu,max_delays_ns,1.176
vfu,period_ns,1.176
vfu,power_mw,187.209
vfu,setup_slack_ns,0.007049
vfu,synth_cells,20743
vfu,timed_endpoints,29523
vfu,width_to_height,1.99975
vfu,wire_length_um,642818
vfu_eco,bench_accumulate_interval_cycles,2
vfu_eco,bench_fma_issues_per_cycle,0.9844
vfu_eco,bench_issue_to_write_cycles,12
vfu_eco,cell_area_um2,4937.5
vfu_eco,core_area_um2,157680
vfu_eco,die_area_um2,161337
vfu_eco,excepted_endpoints,300
vfu_eco,exceptions,11
vfu_eco,hold_slack_ns,0.010481
vfu_eco,max_delays_ns,1.176
vfu_eco,period_ns,1.176
vfu_eco,power_mw,187.258
vfu_eco,setup_slack_ns,0.00626
vfu_eco,synth_cells,20743
vfu_eco,timed_endpoints,29531
vfu_eco,width_to_height,1.99975
vfu_eco,wire_length_um,642818
vfu_slice,bench_accumulate_interval_cycles,2
vfu_slice,bench_fma_issues_per_cycle,0.9844
vfu_slice,bench_issue_to_write_cycles,12
vfu_slice,cell_area_um2,6581.67
vfu_slice,core_area_um2,21326.1
vfu_slice,die_area_um2,22618
vfu_slice,excepted_endpoints,0
vfu_slice,exceptions,2
vfu_slice,height_to_width,1.29963
vfu_slice,hold_slack_ns,0.005606
vfu_slice,period_ns,1.176
vfu_slice,power_mw,41.3056
vfu_slice,setup_slack_ns,0.01788
vfu_slice,synth_cells,44598
vfu_slice,timed_endpoints,27844
vfu_slice,wire_length_um,262726
vfu_slice_eco,bench_accumulate_interval_cycles,2
vfu_slice_eco,bench_fma_issues_per_cycle,0.9844
vfu_slice_eco,bench_issue_to_write_cycles,12
vfu_slice_eco,cell_area_um2,6587.08
vfu_slice_eco,core_area_um2,21326.1
vfu_slice_eco,die_area_um2,22618
vfu_slice_eco,excepted_endpoints,0
vfu_slice_eco,exceptions,2
vfu_slice_eco,height_to_width,1.29963
vfu_slice_eco,hold_slack_ns,0.005699
vfu_slice_eco,period_ns,1.176
vfu_slice_eco,power_mw,41.3138
vfu_slice_eco,setup_slack_ns,0.019348
vfu_slice_eco,synth_cells,44760
vfu_slice_eco,timed_endpoints,27869
vfu_slice_eco,wire_length_um,263666
