# ============================================================================
# droute.tcl : detailed route
# ============================================================================

set corners {slow}
set input_db $::env(BUILD_DIR)/7_groute.odb
set skip_sdc 1
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

detailed_route \
  -output_drc $build_dir/reports/8_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $build_dir/8_route.odb
