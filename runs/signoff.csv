name,figure,value
pbr_rebind,bench_completions_per_cycle,4
pbr_rebind,bench_drain_lookups_per_cycle,3.966
pbr_rebind,bench_egress_lookups_per_cycle,4
pbr_rebind,bench_egress_stream_load_peak,0.637
pbr_rebind,bench_egress_stream_offered_peak,0.625
pbr_rebind,bench_latency_cycles,9
pbr_rebind,bench_lookups_per_cycle,4
pbr_rebind,bench_outstanding_peak,252
pbr_rebind,bench_steady_from_ns,9888
pbr_rebind,bench_steady_to_ns,20128
pbr_rebind,cell_area_um2,4462.33
pbr_rebind,core_area_um2,10788.8
pbr_rebind,die_area_um2,11242.1
pbr_rebind,excepted_endpoints,0
pbr_rebind,exceptions,2
pbr_rebind,hold_slack_ns,0.008065
pbr_rebind,period_ns,1
pbr_rebind,power_mw,77.5897
pbr_rebind,setup_slack_ns,0.00582
pbr_rebind,synth_cells,32021
pbr_rebind,timed_endpoints,16760
pbr_rebind,wire_length_um,237304
pbr_slice,bench_completions_per_cycle,4
pbr_slice,bench_drain_lookups_per_cycle,3.966
pbr_slice,bench_egress_lookups_per_cycle,4
pbr_slice,bench_egress_stream_load_peak,0.637
pbr_slice,bench_egress_stream_offered_peak,0.625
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
pbr_slice,power_mw,40.5835
pbr_slice,setup_slack_ns,0.035183
pbr_slice,synth_cells,22078
pbr_slice,timed_endpoints,21142
pbr_slice,wire_length_um,157116
pbr_slice-revb,bench_completions_per_cycle,4
pbr_slice-revb,bench_drain_lookups_per_cycle,3.966
pbr_slice-revb,bench_egress_lookups_per_cycle,4
pbr_slice-revb,bench_egress_stream_load_peak,0.637
pbr_slice-revb,bench_egress_stream_offered_peak,0.625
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
pbr_slice-revb,power_mw,40.5865
pbr_slice-revb,setup_slack_ns,0.036906
pbr_slice-revb,synth_cells,22081
pbr_slice-revb,timed_endpoints,21146
pbr_slice-revb,wire_length_um,157441
pbr_top,bench_completions_per_cycle,4
pbr_top,bench_drain_lookups_per_cycle,3.966
pbr_top,bench_egress_lookups_per_cycle,4
pbr_top,bench_egress_stream_load_peak,0.637
pbr_top,bench_egress_stream_offered_peak,0.625
pbr_top,bench_latency_cycles,9
pbr_top,bench_lookups_per_cycle,4
pbr_top,bench_outstanding_peak,252
pbr_top,bench_steady_from_ns,9888
pbr_top,bench_steady_to_ns,20128
pbr_top,cell_area_um2,2342.73
pbr_top,core_area_um2,93387.8
pbr_top,die_area_um2,96084.5
pbr_top,excepted_endpoints,0
pbr_top,exceptions,4
pbr_top,hold_slack_ns,0.005808
pbr_top,period_ns,1
pbr_top,power_mw,246.376
pbr_top,setup_slack_ns,0.008704
pbr_top,synth_cells,7473
pbr_top,timed_endpoints,14292
pbr_top,wire_length_um,294250
pbr_top-revb,bench_completions_per_cycle,4
pbr_top-revb,bench_drain_lookups_per_cycle,3.966
pbr_top-revb,bench_egress_lookups_per_cycle,4
pbr_top-revb,bench_egress_stream_load_peak,0.637
pbr_top-revb,bench_egress_stream_offered_peak,0.625
pbr_top-revb,bench_latency_cycles,9
pbr_top-revb,bench_lookups_per_cycle,4
pbr_top-revb,bench_outstanding_peak,252
pbr_top-revb,bench_steady_from_ns,9888
pbr_top-revb,bench_steady_to_ns,20128
pbr_top-revb,cell_area_um2,2342.73
pbr_top-revb,core_area_um2,93387.8
pbr_top-revb,die_area_um2,96084.5
pbr_top-revb,excepted_endpoints,0
pbr_top-revb,exceptions,4
pbr_top-revb,hold_slack_ns,-0.002211
pbr_top-revb,period_ns,1
pbr_top-revb,power_mw,246.396
pbr_top-revb,setup_slack_ns,0.008575
pbr_top-revb,synth_cells,7519
pbr_top-revb,timed_endpoints,14318
pbr_top-revb,wire_length_um,297440
