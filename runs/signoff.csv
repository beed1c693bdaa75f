name,figure,value
pbr_rebind,bench_completions_per_cycle,4.001
pbr_rebind,bench_drain_lookups_per_cycle,3.966
pbr_rebind,bench_latency_cycles,9
pbr_rebind,bench_lookups_per_cycle,4
pbr_rebind,bench_outstanding_peak,252
pbr_rebind,bench_steady_from_ns,9888
pbr_rebind,bench_steady_to_ns,20128
pbr_rebind,cell_area_um2,3570.66
pbr_rebind,core_area_um2,10788.8
pbr_rebind,die_area_um2,11242.1
pbr_rebind,excepted_endpoints,0
pbr_rebind,exceptions,2
pbr_rebind,hold_slack_ns,0.007691
pbr_rebind,period_ns,1
pbr_rebind,power_mw,75.4654
pbr_rebind,setup_slack_ns,0.006674
pbr_rebind,synth_cells,24262
pbr_rebind,timed_endpoints,14142
pbr_rebind,wire_length_um,172412
