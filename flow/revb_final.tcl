# ============================================================================
# revb_final.tcl : rev B database, views and parasitics after the ECO
# ============================================================================

# The ECO stage wrote the patched database beside rev A's. It keeps rev A's
# filler, so this stage writes the views and extracts without placing any.
set corners          {slow}
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/eco.odb
source flow/open.tcl

set_propagated_clock [all_clocks]
check_placement

# The instances that stood on pin-access clones for the ECO's route lost
# their pins' access points when the splice put their real masters back,
# and the router's rule checks need one on every pin: every access point
# goes, and pin_access finds them all again.
set block [ord::get_db_block]
set access_sets {}
foreach inst [$block getInsts] {
  lappend access_sets [$inst getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach index [lsort -unique -integer $access_sets] {
      if {$index >= 0} {
        $master clearPinAccess $index
      }
    }
  }
}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
pin_access

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
}

set report_in_session 1
source flow/report.tcl
