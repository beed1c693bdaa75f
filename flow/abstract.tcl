# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a routed partition
# ============================================================================

# One corner a session, since with several loaded the fast view would get
# the slow clock-to-output and hide hold misses at the top.
set view_corner      $::env(VIEW_CORNER)
set corners          [list $view_corner]
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/final.odb

# The top drives the partition's inputs itself, and a driving cell on the
# clock port would be counted into every arc of the model, so the views are
# written from the constraints without one.
set partition_view 1
source flow/open.tcl

set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set_load 0 [all_outputs]

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_${view_corner} -cell_name $design \
  $build_dir/${design}_${view_corner}.lib
