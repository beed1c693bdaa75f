# ============================================================================
# extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes nothing but the SPEF.
# ECO_INPUT names the database (8_route, or 9_eco for a further round).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route"}]
set corners  {slow}
set input_db $::env(BUILD_DIR)/$eco_input.odb
set skip_sdc 1
source flow/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$eco_input.spef
