name,figure,value
pbr_rebind,bench_completions_per_cycle,4.001
pbr_rebind,bench_drain_lookups_per_cycle,3.966
pbr_rebind,bench_latency_cycles,9
pbr_rebind,bench_lookups_per_cycle,4
pbr_rebind,bench_outstanding_peak,252
pbr_rebind,bench_steady_from_ns,9888
pbr_rebind,bench_steady_to_ns,20128
pbr_rebind,cell_area_um2,3555.9
pbr_rebind,core_area_um2,10788.8
pbr_rebind,die_area_um2,11242.1
pbr_rebind,excepted_endpoints,0
pbr_rebind,exceptions,2
pbr_rebind,hold_slack_ns,0.007018
pbr_rebind,period_ns,1
pbr_rebind,power_mw,75.369
pbr_rebind,setup_slack_ns,0.00556
pbr_rebind,synth_cells,24262
pbr_rebind,timed_endpoints,14142
pbr_rebind,wire_length_um,172270
pbr_slice,bench_completions_per_cycle,4.001
pbr_slice,bench_drain_lookups_per_cycle,3.966
pbr_slice,bench_latency_cycles,9
pbr_slice,bench_lookups_per_cycle,4
pbr_slice,bench_outstanding_peak,252
pbr_slice,bench_steady_from_ns,9888
pbr_slice,bench_steady_to_ns,20128
pbr_slice,cell_area_um2,3987.18
pbr_slice,core_area_um2,12410.4
pbr_slice,die_area_um2,12896.3
pbr_slice,excepted_endpoints,0
pbr_slice,exceptions,2
pbr_slice,hold_slack_ns,0.005924
pbr_slice,period_ns,1
pbr_slice,power_mw,40.7381
pbr_slice,setup_slack_ns,0.035183
pbr_slice,synth_cells,22078
pbr_slice,timed_endpoints,21142
pbr_slice,wire_length_um,157116
pbr_slice-revb,bench_completions_per_cycle,4.001
pbr_slice-revb,bench_drain_lookups_per_cycle,3.966
pbr_slice-revb,bench_latency_cycles,9
pbr_slice-revb,bench_lookups_per_cycle,4
pbr_slice-revb,bench_outstanding_peak,252
pbr_slice-revb,bench_steady_from_ns,9888
pbr_slice-revb,bench_steady_to_ns,20128
pbr_slice-revb,cell_area_um2,3987.18
pbr_slice-revb,core_area_um2,12410.4
pbr_slice-revb,die_area_um2,12896.3
pbr_slice-revb,excepted_endpoints,0
pbr_slice-revb,exceptions,2
pbr_slice-revb,hold_slack_ns,0.005615
pbr_slice-revb,period_ns,1
pbr_slice-revb,power_mw,40.7411
pbr_slice-revb,setup_slack_ns,0.036906
pbr_slice-revb,synth_cells,22081
pbr_slice-revb,timed_endpoints,21146
pbr_slice-revb,wire_length_um,157441
pbr_top,bench_completions_per_cycle,4.001
pbr_top,bench_drain_lookups_per_cycle,3.966
pbr_top,bench_latency_cycles,9
pbr_top,bench_lookups_per_cycle,4
pbr_top,bench_outstanding_peak,252
pbr_top,bench_steady_from_ns,9888
pbr_top,bench_steady_to_ns,20128
pbr_top,cell_area_um2,2393.23
pbr_top,core_area_um2,93387.8
pbr_top,die_area_um2,96084.5
pbr_top,excepted_endpoints,0
pbr_top,exceptions,4
pbr_top,hold_slack_ns,0.00254
pbr_top,period_ns,1
pbr_top,power_mw,245.732
pbr_top,setup_slack_ns,0.009721
pbr_top,synth_cells,7452
pbr_top,timed_endpoints,14276
pbr_top,wire_length_um,294152
pbr_top-revb,bench_completions_per_cycle,4.001
pbr_top-revb,bench_drain_lookups_per_cycle,3.966
pbr_top-revb,bench_latency_cycles,9
pbr_top-revb,bench_lookups_per_cycle,4
pbr_top-revb,bench_outstanding_peak,252
pbr_top-revb,bench_steady_from_ns,9888
pbr_top-revb,bench_steady_to_ns,20128
pbr_top-revb,cell_area_um2,2393.23
pbr_top-revb,core_area_um2,93387.8
pbr_top-revb,die_area_um2,96084.5
pbr_top-revb,excepted_endpoints,0
pbr_top-revb,exceptions,4
pbr_top-revb,hold_slack_ns,0.007418
pbr_top-revb,period_ns,1
pbr_top-revb,power_mw,245.75
pbr_top-revb,setup_slack_ns,0.01475
pbr_top-revb,synth_cells,7495
pbr_top-revb,timed_endpoints,14302
pbr_top-revb,wire_length_um,297140
