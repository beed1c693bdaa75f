# ============================================================================
# congestion.tcl : trial global route of the placed design
# ============================================================================

set input_db $::env(BUILD_DIR)/5_place.odb
set skip_sdc 1
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

# The router writes markers only when something overflows.
file delete -force $build_dir/reports/congestion_markers.rpt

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

set header "x0,y0,x1,y1,use_pct,worst_layer_pct"
foreach layer $layers {
  append header ",[$layer getName]_cap,[$layer getName]_use"
}
set csv [open $build_dir/reports/congestion.csv w]
puts $csv $header
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set worst 0.0
    set used 0
    set total 0
    set by_layer {}
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set used [expr {$used + $usage}]
      set total [expr {$total + $capacity}]
      if {$capacity > 0} {
        set worst [expr {max($worst, 100.0 * $usage / $capacity)}]
      }
      append by_layer ",$capacity,$usage"
    }
    set share [expr {$total > 0 ? 100.0 * $used / $total : 0.0}]
    puts $csv [format "%.3f,%.3f,%.3f,%.3f,%.1f,%.1f%s" \
      [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
      [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] \
      $share $worst $by_layer]
  }
}
close $csv

# ----------------------------------------------------------------------------
# Channel tracks
# ----------------------------------------------------------------------------
# At a top with slice rows, the horizontal tracks of the channel between
# the rows are counted on north-south cuts: at the die edges, at the middle
# of each slice column and at the edges of the centre column.
set south_row [$block findInst u_slice1]
set north_row [$block findInst u_slice0]
if {$south_row ne "NULL" && $north_row ne "NULL"} {
  set low  [[$south_row getBBox] yMax]
  set high [[$north_row getBBox] yMin]
  set west [[$block findInst u_slice0] getBBox]
  set east [[$block findInst u_slice2] getBBox]
  set cuts [list \
    "west edge"            [expr {[$die xMin] + 1}] \
    "column A middle"      [expr {([$west xMin] + [$west xMax]) / 2}] \
    "column A east edge"   [$west xMax] \
    "die middle"           [expr {([$die xMin] + [$die xMax]) / 2}] \
    "column B west edge"   [$east xMin] \
    "column B middle"      [expr {([$east xMin] + [$east xMax]) / 2}] \
    "east edge"            [expr {[$die xMax] - 1}]]
  set handle [open $report_file a]
  puts $handle ""
  puts $handle [format "Channel tracks, y %.2f to %.2f um (%.2f um), horizontal layers" \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {($high - $low) / double($dbu)}]]
  set title [format "%-20s %8s" cut x_um]
  foreach layer $layers {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      append title [format " %14s" "[$layer getName] use/cap"]
    }
  }
  puts $handle "$title         all  share"
  foreach {name x} $cuts {
    set column [$grid getXIdx [expr {int($x)}]]
    set line [format "%-20s %8.2f" $name [expr {$x / double($dbu)}]]
    set all_used 0
    set all_capacity 0
    foreach layer $layers {
      if {[$layer getDirection] ne "HORIZONTAL"} {
        continue
      }
      set used 0
      set capacity 0
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [lindex $ys $j]
        if {$y >= $low && [lindex $ys [expr {$j + 1}]] <= $high} {
          set used [expr {$used + [$grid getUsage $layer $column $j]}]
          set capacity [expr {$capacity + [$grid getCapacity $layer $column $j]}]
        }
      }
      set all_used [expr {$all_used + $used}]
      set all_capacity [expr {$all_capacity + $capacity}]
      append line [format " %14s" [format "%.0f/%.0f" $used $capacity]]
    }
    puts $handle [format "%s %11s %5.1f%%" $line [format "%.0f/%.0f" $all_used $all_capacity] \
      [expr {$all_capacity > 0 ? 100.0 * $all_used / $all_capacity : 0.0}]]
  }
  close $handle
}
