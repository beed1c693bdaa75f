# ============================================================================
# partition_latency.tcl : a partition's mean clock latency to its flops
# ============================================================================

# Run with: make LEVEL=pbr_slice partition-latency (or pbr_rebind). Reads
# the routed partition with the constraints its timing views are written
# from (no driving cell on the clock port) at the slow corner, and prints
# the late clock arrival at its flops: the figure that the top's
# PARTITION_CLOCK_PS gives for the level.

set corners          {slow}
set clock_tree_built 1
set partition_view   1
set input_db         $::env(BUILD_DIR)/final.odb
source flow/open.tcl

set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef
sta::find_timing

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set times {}
set unclocked 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set t [late_arrival $pin]
  if {$t eq ""} {
    incr unclocked
  } else {
    lappend times $t
  }
}
if {[llength $times] == 0 || $unclocked > 0} {
  puts "FAIL  $design: [llength $times] flops with a clock arrival, $unclocked without"
  exit 1
}
set times [lsort -real $times]
puts [format "%s: %d flops, late clock arrival at SS mean %.1f ps, from %.1f to %.1f ps" $design \
  [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
