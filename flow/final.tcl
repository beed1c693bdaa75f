# ============================================================================
# final.tcl : filler, extraction, hand-off netlist, DEF and parasitics
# ============================================================================

set corners          {slow}
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/9_eco.odb
source flow/open.tcl

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# After routing, as the filler and decap cells carry no signal metal
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ASAP7 has one set of extraction rules, so both corners share the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
}

set report_in_session 1
source flow/report.tcl
