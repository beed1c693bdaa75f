# ============================================================================
# groute.tcl : global route, repair on routed estimates
# ============================================================================

set corners          {slow fast}
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/6_cts.odb
source flow/open.tcl

set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
# A level may keep its clock nets on the upper layers (CLOCK_LAYERS), as the
# tree stage assumed when it balanced them.
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 and M3 carry the pin access, so they keep more room for the detailed
# router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.15

file delete -force $build_dir/reports/7_groute_markers.rpt
global_route \
  -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $build_dir/reports/7_groute_markers.rpt \
  -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
partition_hold_derate
repair_timing -hold -hold_margin 5
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/7_groute_markers.rpt
estimate_parasitics -global_routing

write_db $build_dir/7_groute.odb

set report_in_session 1
source flow/report.tcl
