# ============================================================================
# eco.tcl : last timing and slew repairs on the routed database
# ============================================================================

# The routed design, with its extracted parasitics, is repaired at both corners,
# and only the nets whose pins changed or moved are routed again.
set corners          {slow fast}
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/8_route.odb
source flow/open.tcl

set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_route.spef
}

# ----------------------------------------------------------------------------
# Places before the repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins as at the tree stage, since the repair now sees extracted wires.
# Fast-corner pin capacitances are higher, so slew gets a margin too.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 8

# Only new and resized cells are legalised; the rest are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion

# The router can stop on a pin without an access point (DRT-1231) beside a
# new cell, on a net that was not touched. The second attempt also routes
# again every net of the cells within 3 um of a changed one.
set failed [catch {
  detailed_route \
    -output_drc $build_dir/reports/9_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]

if {$failed} {
  puts "ECO: detailed route stopped ($message), routing the neighbours' nets again"
  set halo [expr {3 * [$block getDbUnitsPerMicron]}]
  set areas {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  global_route -start_incremental
  set neighbour_nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set neighbour_nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $neighbour_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $neighbour_nets] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route \
    -output_drc $build_dir/reports/9_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

write_db $build_dir/9_eco.odb
