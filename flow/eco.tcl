# ============================================================================
# eco.tcl : last timing and slew repairs on the routed database
# ============================================================================

# The routed design, with its extracted parasitics, is repaired at both corners,
# and only the nets whose pins changed or moved are routed again.
# A round reads ECO_INPUT (8_route, or 9_eco for a further round, each
# with the SPEF of its own extraction) and writes 9_eco.odb.
set eco_input        [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route"}]
set corners          {slow fast}
set clock_tree_built 1
set input_db         $::env(BUILD_DIR)/$eco_input.odb
set skip_sdc         1
source flow/open.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
# A level may keep its clock nets on the upper layers (CLOCK_LAYERS), as the
# tree stage assumed when it balanced them.
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
}
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_input.spef
}

# The constraints come after the parasitics: the port budgets take as their
# reference the register nearest the mean clock arrival, chosen when the
# constraints are read. Read before the SPEF, it was chosen on arrivals
# without wires: run R8's stage saw hold at +8 ps on every input, where
# sign-off, which chooses it on the extracted arrivals, found 7 host inputs
# missing by up to 12.6 ps.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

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
# With extracted wires, repair_design judges a net by its own estimate and
# can call a slew miss repaired without a change: in run R13's second round
# it counted 26 nets repaired, moved nothing, and left 4 drivers of the
# spine's long fields (INVx3 into four slices, 57 fF of wire) at up to
# 327 ps against 320. Each driver still over the limit less the margin is
# then sized up within its family, one size at a time.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      # A partition's pins keep the limits of its own view.
      if {![[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getMaster] isBlock]} {
        lappend pins [list $pin $limit $slew]
      }
    }
  }
  return $pins
}

proc next_size {master} {
  if {![regexp {^([A-Z0-9]+)x(\d+)([a-z]*)_(ASAP7_75t_\w+)$} $master -> family size flavour suffix]} {
    return ""
  }
  set best ""
  set best_size 1e9
  foreach lib_cell [get_lib_cells */${family}x*_$suffix] {
    set name [get_property $lib_cell name]
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [regexp "^${family}x(\\d+)\[a-z\]*_$suffix\$" $name -> other] && $other > $size && $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc size_up_slew_drivers {limit_ps margin_ps} {
  # Pins within the margin of the limit count as well: the limit is lowered
  # by the margin while they are found, and set back afterwards.
  set_max_transition [expr {$limit_ps - $margin_ps}] [current_design]
  for {set step 1} {$step <= 6} {incr step} {
    set drivers [dict create]
    foreach entry [slew_violators] {
      lassign $entry pin_name
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "slew repair: pin $pin_name not found"
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_property [get_cells -of_objects $driver] full_name] 1
      }
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      # The clock tree is balanced as built: its buffers stay as they are.
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        puts "ECO: $name [[$inst getMaster] getName] -> $bigger"
        replace_cell $name $bigger
        incr sized
      }
    }
    puts "ECO: slew round $step, [dict size $drivers] drivers over the limit less $margin_ps ps, $sized sized up"
    if {$sized == 0} {
      break
    }
  }
  set_max_transition $limit_ps [current_design]
}
# Margins as at the tree stage, since the repair now sees extracted wires.
# Fast-corner pin capacitances are higher, so slew gets a margin too.
global_route -start_incremental
repair_design -slew_margin 10
# The kit's limit on every pin is 320 ps.
size_up_slew_drivers 320 10
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
partition_hold_derate
repair_timing -hold -hold_margin 8

# Only new and resized cells are legalised; the rest are locked meanwhile.
# A site of padding either side keeps a new cell from taking the access
# points of its neighbours' pins (DRT-1231 in run R1).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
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

# The tree's nets keep their routed wires, but with their non-default rule
# the router judged those wires afresh against the rails and stopped at 511
# spacing markers that it could not clear, while the deck passed them (run
# R1). Without the rule, untouched wires stand as routed.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO: non-default rule taken off $ndr_nets routed nets"

# The router can stop on a pin without an access point (DRT-1231) beside a
# new cell, on a net that was not touched. The second attempt also routes
# again every net of the cells within 3 um of a changed one, clock nets
# aside.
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
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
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
