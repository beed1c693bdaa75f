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

# ----------------------------------------------------------------------------
# Pin limits
# ----------------------------------------------------------------------------
# The model carries no slew or load limit on its pins, so the top would
# judge nothing at a partition's edge. Each input gets the transition limit
# of the cell pins it drives, each output its driver's load limit less the
# partition's own load, from this corner's cells and parasitics.
set ports_file $build_dir/${design}_${view_corner}.ports.tsv
set handle [open $ports_file w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || $direction ni {input output}} {
    continue
  }
  set net [get_nets [[$bterm getNet] getName]]
  sta::redirect_string_begin
  report_net -digits 3 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance for net [get_full_name $net]"
  }
  set total [expr {$high eq "" ? $low : $high}]
  set drivers {}
  set loads {}
  set section ""
  foreach line [split $text \n] {
    if {[string match "Driver pins*" $line]} {
      set section drivers
    } elseif {[string match "Load pins*" $line]} {
      set section loads
    } elseif {[regexp {^\s+(\S+)\s+(input|output|bidirect)\s+\((\S+)\)} $line -> pin pin_direction cell]} {
      lappend $section $cell/[lindex [split $pin /] end]
    }
  }
  puts $handle [join [list [get_full_name $port] $direction $total $drivers $loads] \t]
}
close $handle
exec python3 flow/view_limits.py $build_dir/${design}_${view_corner}.lib $ports_file \
  {*}$corner_libs($view_corner) {*}$::env(MACRO_LIBS) >@ stdout
