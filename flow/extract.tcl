# ============================================================================
# extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes nothing but the SPEF.
set corners  {slow}
set input_db $::env(BUILD_DIR)/8_route.odb
set skip_sdc 1
source flow/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/8_route.spef
