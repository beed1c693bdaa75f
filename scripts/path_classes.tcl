# ============================================================================
# path_classes.tcl : worst setup and hold paths of the top by class
# ============================================================================

# Run with: make LEVEL=pbr_top tcl SCRIPT=scripts/path_classes.tcl, with
# PATH_CORNER slow (setup) or fast (hold), PATH_COUNT paths and PATH_STAGE
# the database and SPEF name (final, or 8_route before the ECO stage).
set corners          [list $::env(PATH_CORNER)]
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/$::env(PATH_STAGE).odb
source flow/open.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(PATH_STAGE).spef

set side  [expr {$::env(PATH_CORNER) eq "slow" ? "max" : "min"}]
set count $::env(PATH_COUNT)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first rule that matches gives the class. Pins are named by their
# instance path, so the top's units show in the names.
proc class_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock   [get_full_name [get_property $path endpoint_clock]]
  set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
  set end_ref  [expr {[llength $end_cell] ? [get_property $end_cell ref_name] : ""}]
  set through_partition 0
  foreach name [list $start $end] {
    if {[regexp {^u_(slice[0-3]|rebind)/} $name]} {
      set through_partition 1
    }
  }
  if {$start_clock ne $end_clock} {
    return "register crossing"
  }
  if {[string match ICG* $end_ref]} {
    return "clock-gate enable"
  }
  if {[string match */SI $end]} {
    return "scan shift"
  }
  if {$through_partition} {
    return "partition boundary"
  }
  if {[string match *g_spine* $start] || [string match *g_spine* $end]} {
    return "spine"
  }
  if {[regexp {g_(host|decision|completion)} "$start $end"] || [string first / $start] < 0 || [string first / $end] < 0} {
    return "port registers"
  }
  return "top logic"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set tally [dict create]
puts [format "%-3s %8s  %-20s %-50s %s" "" "slack" "class" "startpoint" "endpoint"]
set index 0
foreach path $paths {
  incr index
  set class [class_of $path]
  dict incr tally $class
  puts [format "%-3d %8.1f  %-20s %-50s %s" $index [get_property $path slack] $class \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts ""
dict for {class number} $tally {
  puts [format "%-20s %3d" $class $number]
}
