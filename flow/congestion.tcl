# ============================================================================
# congestion.tcl : trial global route of the placed design
# ============================================================================

set input_db $::env(BUILD_DIR)/5_place.odb
set skip_sdc 1
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

set report_file $build_dir/reports/congestion.rpt
set handle [open $report_file w]
puts $handle "$design trial global route of 5_place, $::env(MIN_LAYER) to $::env(MAX_LAYER)"
close $handle

tee -file $report_file -append [list \
  global_route \
    -allow_congestion \
    -congestion_iterations $::env(GRT_ITERATIONS) \
    -verbose \
    -congestion_report_file $build_dir/reports/congestion_markers.rpt]
tee -file $report_file -append {
  report_wire_length -net * -global_route -summary
}

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------
# One row per GCell: its box in um, the use of capacity summed over the
# routing layers and the highest use on one layer, blockages included.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set grid   [$block getGCellGrid]
set xs     [$grid getGridX]
set ys     [$grid getGridY]
set die    [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2
      && [$layer getRoutingLevel] <= [[[$block getTech] findLayer $::env(MAX_LAYER)] getRoutingLevel]} {
    lappend layers $layer
  }
}

set csv [open $build_dir/reports/congestion.csv w]
puts $csv "x0,y0,x1,y1,use_pct,worst_layer_pct"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set worst 0.0
    set used 0
    set total 0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set used [expr {$used + $usage}]
      set total [expr {$total + $capacity}]
      if {$capacity > 0} {
        set worst [expr {max($worst, 100.0 * $usage / $capacity)}]
      }
    }
    set share [expr {$total > 0 ? 100.0 * $used / $total : 0.0}]
    puts $csv [format "%.3f,%.3f,%.3f,%.3f,%.1f,%.1f" \
      [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
      [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] \
      $share $worst]
  }
}
close $csv
