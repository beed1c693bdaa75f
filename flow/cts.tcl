# ============================================================================
# cts.tcl : clock tree, port budgets on the tree, setup and hold repair
# ============================================================================

set corners  {slow fast}
set input_db $::env(BUILD_DIR)/5_place.odb
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree builder
# ----------------------------------------------------------------------------
# The tree builder gives SRAMs a macro tree of their own and clocks them well
# ahead of the flops. Their clock pins are taken off the net here and hung on
# the register tree's nearest leaf once it is built.
# Partitions stay on the tree, which balances them by their views' latency.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (open.tcl). Buffers and balancing follow
# the level (CTS_ARGS).
clock_tree_synthesis {*}$::env(CTS_ARGS)

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin joins the leaf net whose driver lies nearest, so the SRAM is
# clocked with the flops around it. Only leaves that reach the clock port
# through buffers alone qualify: a leaf behind a clock gate would stop the
# SRAM's clock whenever that gate is off.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
  return 1
}

proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

set leaves [leaf_nets $block]
foreach pair $macro_clock_pins {
  lassign $pair iterm old_net
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf clock net for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%-48s on %-36s %6.1f um from its driver" [[$iterm getInst] getName]/clk [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, which exists only now.
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

repair_clock_nets
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The hold margin covers flat timing, which reads a few ps worse than a block
# alone. Hold repair may use the kit's delay cells, which the platform list
# bars from synthesis.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 8
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/6_cts.odb

set report_in_session 1
estimate_parasitics -placement
source flow/report.tcl
