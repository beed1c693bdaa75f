# ============================================================================
# abstract.tcl : placement-stage LEF and slow Liberty of a partition
# ============================================================================

# The views come from the placed database with estimated wires and a trial
# clock tree built in this session only, so the top can be floorplanned and
# placed before the partition is routed and sees a clock insertion delay of
# the right size instead of one unbuffered clock net. They are replaced by
# views of the routed partition later.

# One corner a session, since with several loaded the fast view would get
# the slow clock-to-output and hide hold misses at the top.
set view_corner $::env(VIEW_CORNER)
set corners     [list $view_corner]
set input_db    $::env(BUILD_DIR)/5_place.odb
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top drives and loads the ports itself, and a driving cell on the
# clock port would be counted into every arc of the model.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_${view_corner} -cell_name $design \
  $build_dir/${design}_${view_corner}.lib
