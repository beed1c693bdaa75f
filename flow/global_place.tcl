# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

set input_db $::env(BUILD_DIR)/3_pdn.odb
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

global_placement \
  -timing_driven \
  -density $::env(PLACE_DENSITY)

# Timing-driven placement swaps synthesis buffers for its own, which join
# the supplies only by the rules that pdn.tcl stored.
global_connect

write_db $build_dir/4_1_gpl.odb
