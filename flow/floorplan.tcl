# ============================================================================
# floorplan.tcl : outline from the synthesised area, rows and tracks
# ============================================================================

set skip_sdc 1
source flow/open.tcl

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set macro_row_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_row_width [expr {$macro_row_width + [$master getWidth] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the cells and macros at the starting utilization, near
# square, on whole sites and rows.
set site_width  0.054
set row_height  0.270
set utilization $::env(CORE_UTILIZATION)
set aspect      $::env(ASPECT_RATIO)
set margin      $::env(CORE_MARGIN_UM)

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# The macro row along the north edge sets a floor on the width.
set row_floor $::env(MACRO_ROW_MIN_UM)
if {$core_width < $row_floor} {
  puts "WARNING: core width [format %.1f $core_width] um is below the macro row's $row_floor um"
  set core_width  $row_floor
  set core_height [expr {$core_area / $core_width}]
}

# A level built from hardened partitions takes its core from their
# arrangement instead.
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)

source flow/tracks.tcl

set report [open $build_dir/reports/2_floorplan.txt w]
puts $report [format "cell area          %10.1f um2" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "macro widths       %10.1f um" $macro_row_width]
puts $report [format "utilization        %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "core               %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                %10.3f x %.3f um" $die_width $die_height]
close $report

write_db $build_dir/2_1_floorplan.odb
