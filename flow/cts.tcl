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
# ahead of the flops. Their clock pins (clk, and the register files' rclk and
# wclk) are taken off the net here and get leaf buffers once the register
# tree is built. Run R6 left the register files' pins on the tree builder's
# macro tree, 3.7 ps after the latest flop.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Partition clock pins off the tree builder
# ----------------------------------------------------------------------------
# The tree builder puts hardened partitions on its macro tree and does not
# balance them against the registers by their internal latency (run R4: the
# partitions' flops 150 to 300 ps from the top's registers). Their clock pins
# come off here and get a trunk of their own once the register tree stands.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend partition_clock_pins [list $iterm [$iterm getNet] [$master getName]]
    $iterm disconnect
  }
}
puts "partition clock pins taken off: [llength $partition_clock_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (open.tcl). Buffers and balancing follow
# the level (CTS_ARGS).
clock_tree_synthesis {*}$::env(CTS_ARGS)

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin is clocked like the flops of the nearest leaf. Only leaves that
# reach the clock port through buffers alone qualify: a leaf behind a clock
# gate would stop the SRAM's clock whenever that gate is off.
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
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest ungated leaf buffer: it then sits at the same
# depth as that leaf's flops, and no leaf sized for a few flops has to drive
# an SRAM pin and its wire as well.
set count 0
set sram_buffers {}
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
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf clock net for [[$iterm getInst] getName]"
  }
  set parent [input_net $best]
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  incr count
  # Beside the pin, outside the macro's halo; the legaliser finds the site.
  set macro_box [[$iterm getInst] getBBox]
  set halo [expr {round(($::env(MACRO_HALO_UM) + 0.5) * [$block getDbUnitsPerMicron])}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set bx [expr {max([$macro_box xMin] - $halo - [$master getWidth], 0)}]
  } else {
    set bx [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $parent
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  lappend sram_buffers [list $buffer $best $iterm]
  puts [format "%-48s on %-24s fed like %-28s %6.1f um away" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$buffer getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Register groups balanced by delay
# ----------------------------------------------------------------------------
# The tree builder treats the top's port clock gates as macros, gives them a
# tree of their own, and matches it to the ungated registers only coarsely:
# group arrivals spread by about 130 ps at placement, while the registers of
# one gate or one leaf lie within a few ps of each other. Each group whose
# mean arrival lies a step or more before the target (the
# CLOCK_BALANCE_PERCENTILE of the group means) gets that many buffers ahead of
# its gate or leaf buffer. The step starts at CLOCK_DELAY_STEP_PS and is then
# measured on the groups delayed. Arrivals are the slow corner's late ones, at
# placement. Levels without CLOCK_BALANCE_PERCENTILE skip this.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc register_clock_iterms {} {
  set iterms {}
  foreach pin [all_registers -clock [get_clocks $::env(TREE_CLOCK)] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match fake* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend iterms [list $pin [$inst findITerm [get_property $pin lib_pin_name]]]
  }
  return $iterms
}

# The balance point of a register: the clock gate above its leaf, else its
# leaf buffer; both by their clock input.
proc balance_point {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  set leaf_input ""
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {![string match BUF* $master]} {
      break
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    if {$leaf_input eq ""} {
      set leaf_input $input
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [net_driver $net]
  }
  return $leaf_input
}

proc group_means {} {
  set sums [dict create]
  foreach pair [register_clock_iterms] {
    lassign $pair pin iterm
    set point [balance_point $iterm]
    if {$point eq ""} {
      continue
    }
    set t [late_arrival $pin]
    if {$t eq ""} {
      continue
    }
    set key [[$point getInst] getName]
    if {![dict exists $sums $key]} {
      dict set sums $key [list $point 0.0 0]
    }
    lassign [dict get $sums $key] point sum count
    dict set sums $key [list $point [expr {$sum + $t}] [incr count]]
  }
  set means {}
  dict for {key entry} $sums {
    lassign $entry point sum count
    lappend means [list $point [expr {$sum / $count}] $count]
  }
  return $means
}

set delay_count 0
proc delay_ahead {point count} {
  global block delay_count
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set inst [$point getInst]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$point getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$delay_count]
    set out [odb::dbNet_create $block clknet_balance_$delay_count]
    incr delay_count
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out
      }
    }
    $point disconnect
    $point connect $out
  }
}

# A further clock of TREE_CLOCK (edges aligned with the first) is first
# delayed as a whole, by buffers between its port and its tree's root.
proc clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set t [late_arrival $pin]
    if {$t ne ""} {
      set sum [expr {$sum + $t}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Buffers between a clock's port and every pin that its port net drives
proc delay_root {clock count} {
  global block delay_count
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock $clock has no port of its name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$delay_count]
    set out [odb::dbNet_create $block clknet_balance_$delay_count]
    incr delay_count
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out
      }
    }
    set net $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Registers far out on a leaf net (spare flops, edge registers) see a slow
# clock edge (run R4: 211.7 ps at TT against 60). Those whose slow-corner
# clock slew passes LEAF_SLEW_PS move, in clusters of 30 um, to leaf buffers
# of their own amid them, fed from the net that feeds their leaf buffer, so their depth in the
# tree stays the same.
# Behind a clock gate, the cluster gets a copy of that gate beside it as
# well, on the gate's own clock and enable nets, and its leaf buffer hangs
# on the copy. Fed from the gate's tree instead, the cluster took the
# gate's whole tree and then a long wire back (run R11: dec_status[2] and
# [3], 118 um from their gate's last buffer, 69 ps after the gate's other
# registers), and the balancing, which delays a gate's group as a whole,
# could not take that back. With a gate of its own the cluster is a group
# of its own and is balanced like any other.

# The clock gate above a leaf, if one lies between it and an ungated net
proc gate_above {inst} {
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [input_net $inst]
    if {$net eq "" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set inst [net_driver $net]
  }
  return ""
}

set gate_copies 0
proc copy_gate {gate x y} {
  global block gate_copies
  set copy [odb::dbInst_create $block [$gate getMaster] clkgate_far_$gate_copies]
  set out [odb::dbNet_create $block clknet_gate_far_$gate_copies]
  incr gate_copies
  $out setSigType CLOCK
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$gate getITerms] {
    set twin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $twin connect $out
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $twin connect [$iterm getNet]
    }
  }
  return $out
}
proc split_slow_leaves {limit} {
  global block
  set far [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {name iterms} $far {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "leaf $name: [llength $iterms] slow clock pins behind a [expr {$driver eq {} ? {port} : [[$driver getMaster] getName]}], left as they are"
      continue
    }
    # Far pins within 30 um of a cluster's first pin share its buffer.
    set reach [expr {30 * [$block getDbUnitsPerMicron]}]
    set clusters {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set c 0} {$c < [llength $clusters]} {incr c} {
        lassign [lindex $clusters $c] cx cy members
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
          lset clusters $c [list $cx $cy [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list $iterm]]
      }
    }
    set master [[ord::get_db] findMaster $::env(LEAF_BUFFER)]
    set gate [gate_above $driver]
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set buffer [odb::dbInst_create $block $master clkbuf_far_$count]
      set out [odb::dbNet_create $block clknet_far_$count]
      incr count
      $out setSigType CLOCK
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      if {$gate ne ""} {
        set feed [copy_gate $gate $cx $cy]
        puts "leaf $name: copy of clock gate [$gate getName] for its far cluster"
      } else {
        set feed [input_net $driver]
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out
        }
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $out
      }
      puts "leaf $name: [llength $members] slow clock pins moved to [$buffer getName]"
    }
  }
}

if {$::env(CLOCK_BALANCE_PERCENTILE) ne ""} {
  set_propagated_clock [all_clocks]
  set step_ps $::env(CLOCK_DELAY_STEP_PS)
  # Long clock wires get their buffers before the groups are measured.
  repair_clock_nets
  if {$::env(LEAF_SLEW_PS) ne ""} {
    estimate_parasitics -placement
    sta::find_timing
    split_slow_leaves $::env(LEAF_SLEW_PS)
  }
  estimate_parasitics -placement
  sta::find_timing
  set sorted [lsort -real [lmap m [group_means] {lindex $m 1}]]
  set index [expr {int(floor([llength $sorted] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0))}]
  set target [lindex $sorted [expr {min($index, [llength $sorted] - 1)}]]
  foreach clock [lrange $::env(TREE_CLOCK) 1 end] {
    set mean [clock_mean $clock]
    set n [expr {$mean eq "" ? 0 : int(round(($target - $mean) / $step_ps))}]
    if {$n > 0} {
      delay_root $clock $n
    }
    puts [format "clock %s: mean arrival %s ps, target %.1f ps, %d buffers at its root" $clock \
      [expr {$mean eq "" ? "none" : [format %.1f $mean]}] $target [expr {max($n, 0)}]]
  }
  set shifts {}
  set previous [dict create]
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set means [group_means]
    set sorted [lsort -real [lmap m $means {lindex $m 1}]]
    # The step is measured on the groups that the last round delayed.
    foreach m $means {
      lassign $m point mean count
      set key [[$point getInst] getName]
      if {[dict exists $previous $key]} {
        lassign [dict get $previous $key] old_mean n
        lappend shifts [expr {($mean - $old_mean) / $n}]
      }
    }
    if {[llength $shifts] > 0} {
      set step_ps [lindex [lsort -real $shifts] [expr {[llength $shifts] / 2}]]
    }
    set previous [dict create]
    set added 0
    foreach m $means {
      lassign $m point mean count
      set n [expr {int(round(($target - $mean) / $step_ps))}]
      if {$n > 0} {
        delay_ahead $point $n
        dict set previous [[$point getInst] getName] [list $mean $n]
        incr added $n
      }
    }
    puts [format "balance round %d: %d groups from %.1f to %.1f ps, target %.1f ps, step %.1f ps, %d buffers added" \
      $round [llength $means] [lindex $sorted 0] [lindex $sorted end] $target $step_ps $added]
    if {$added == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------
# A trunk runs from the clock port to a hub amid the partitions' clock pins,
# and a branch from the hub to each pin, with a buffer every
# TRUNK_STEP_UM. Each branch is then lengthened by buffers beside its pin
# until the pin's arrival plus the partition's own latency to its flops'
# mean (PARTITION_CLOCK_PS) comes within half a step of the top registers'
# mean arrival. Arrivals are the slow corner's late ones, at placement.
if {[llength $partition_clock_pins] > 0} {
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {round($::env(TRUNK_STEP_UM) * $dbu)}]
  set trunk_master  [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  set branch_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
  if {![info exists step_ps]} {
    set step_ps $::env(CLOCK_DELAY_STEP_PS)
  }
  set_propagated_clock [all_clocks]
  set latency [dict create]
  foreach pair $::env(PARTITION_CLOCK_PS) {
    lassign [split $pair :] level ps
    dict set latency $level $ps
  }

  # Keep-outs: the partitions with their halo
  set halo [expr {round(($::env(MACRO_HALO_UM) + 1.0) * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  proc outside {x y} {
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
                        [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -integer -index 2 [lmap m $moves {list {*}$m [expr {abs([lindex $m 0]) + abs([lindex $m 1])}]}]] 0]
        return [outside [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]]
      }
    }
    return [list $x $y]
  }
  set ::keepouts $keepouts

  set buffer_count 0
  proc trunk_buffer {master x y in_net} {
    global block buffer_count
    lassign [outside $x $y] x y
    set inst [odb::dbInst_create $block $master clkbuf_trunk_$buffer_count]
    set net  [odb::dbNet_create $block clknet_trunk_$buffer_count]
    incr buffer_count
    $net setSigType CLOCK
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $in_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    return [list $inst $net]
  }

  # Points every step along an L from (x0, y0) to (x1, y1), the longer leg first
  proc l_points {x0 y0 x1 y1 step} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
      set d [expr {$length * $k / $count}]
      if {abs($dx) >= abs($dy)} {
        if {$d <= abs($dx)} {
          lappend points [list [expr {$x0 + ($dx < 0 ? -$d : $d)}] $y0]
        } else {
          lappend points [list $x1 [expr {$y0 + ($dy < 0 ? -1 : 1) * ($d - abs($dx))}]]
        }
      } else {
        if {$d <= abs($dy)} {
          lappend points [list $x0 [expr {$y0 + ($dy < 0 ? -$d : $d)}]]
        } else {
          lappend points [list [expr {$x0 + ($dx < 0 ? -1 : 1) * ($d - abs($dy))}] $y1]
        }
      }
    }
    return $points
  }

  proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Trunk: clock port to hub
  set port_net [lindex [lindex $partition_clock_pins 0] 1]
  set bterm [lindex [$port_net getBTerms] 0]
  if {$bterm eq ""} {
    error "partition clock net [$port_net getName] has no port"
  }
  lassign [center [$bterm getBBox]] px py
  set hx 0
  set hy 0
  foreach entry $partition_clock_pins {
    lassign [center [[lindex $entry 0] getBBox]] x y
    incr hx $x
    incr hy $y
  }
  set hx [expr {$hx / [llength $partition_clock_pins]}]
  set hy [expr {$hy / [llength $partition_clock_pins]}]
  set net $port_net
  foreach point [l_points $px $py $hx $hy $step] {
    lassign [trunk_buffer $trunk_master {*}$point $net] inst net
  }
  set hub_net $net

  # Branches: hub to each pin
  set branches {}
  foreach entry $partition_clock_pins {
    lassign $entry iterm old_net level
    lassign [center [$iterm getBBox]] x y
    set net $hub_net
    set last ""
    foreach point [l_points $hx $hy $x $y $step] {
      lassign [trunk_buffer $trunk_master {*}$point $net] last net
    }
    $iterm connect $net
    lappend branches [list $iterm $last $net $level]
  }

  # Lengthening
  proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $::env(TREE_CLOCK)] -edge_triggered -clock_pins] {
      if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set t [late_arrival $pin]
      if {$t ne ""} {
        set sum [expr {$sum + $t}]
        incr count
      }
    }
    return [expr {$sum / $count}]
  }
  estimate_parasitics -placement
  sta::find_timing
  set mean [register_mean]
  puts [format "top registers' mean arrival %.1f ps" $mean]
  foreach branch $branches {
    lassign $branch iterm last net level
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set target [expr {$mean - [dict get $latency $level]}]
    set added 0
    for {set round 1} {$round <= 4} {incr round} {
      estimate_parasitics -placement
      sta::find_timing
      set arrival [late_arrival [get_pins $pin_name]]
      if {$arrival eq ""} {
        error "no clock arrival at $pin_name"
      }
      set n [expr {int(round(($target - $arrival) / $step_ps))}]
      if {$n <= 0} {
        break
      }
      # More buffers between the branch's last buffer and the pin
      for {set k 0} {$k < $n} {incr k} {
        lassign [$last getLocation] lx ly
        $iterm disconnect
        lassign [trunk_buffer $branch_master [expr {$lx + [$trunk_master getWidth] / 2}] $ly $net] last net
        $iterm connect $net
        incr added
      }
    }
    # Trim: the buffer that drives the pin takes the size that lands nearest
    # the target.
    set best_master [$last getMaster]
    set best_error [expr {abs($arrival - $target)}]
    foreach name $::env(TRUNK_TRIM_BUFFERS) {
      set master [[ord::get_db] findMaster $name]
      $last swapMaster $master
      estimate_parasitics -placement
      sta::find_timing
      set trial [late_arrival [get_pins $pin_name]]
      if {abs($trial - $target) < $best_error} {
        set best_error [expr {abs($trial - $target)}]
        set best_master $master
      }
    }
    $last swapMaster $best_master
    estimate_parasitics -placement
    sta::find_timing
    set arrival [late_arrival [get_pins $pin_name]]
    puts [format "%-16s trunk arrival %6.1f ps, target %6.1f ps, %2d buffers added, last %s" $pin_name $arrival \
      $target $added [$best_master getName]]
    if {$arrival > $target + $step_ps} {
      puts "WARNING: $pin_name is clocked [format %.1f [expr {$arrival - $target}]] ps after its target"
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM leaf buffers trimmed to their leaf
# ----------------------------------------------------------------------------
# An SRAM's own leaf buffer has the size of the leaf buffer it copies, but
# drives a larger pin, so the SRAM was clocked a few ps after the flops of
# its leaf (runs R5 and R7: 2 of 6 and 1 of 17 pins within the flops' range at
# SS). Each takes the size from SRAM_TRIM_BUFFERS whose late slow-corner
# arrival at the SRAM pin lands nearest the mean arrival of the flops on the
# leaf it copies. Arrivals are at placement, after the balancing and trunks.
proc leaf_flop_mean {driver} {
  set net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set sum 0.0
  set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set t [late_arrival [get_pins [[$iterm getInst] getName]/CLK]]
    if {$t ne ""} {
      set sum [expr {$sum + $t}]
      incr n
    }
  }
  return [expr {$n ? $sum / $n : ""}]
}
if {[llength $sram_buffers] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing
  foreach entry $sram_buffers {
    lassign $entry buffer leaf_driver iterm
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set target [leaf_flop_mean $leaf_driver]
    if {$target eq ""} {
      error "no flop arrival on the leaf of [$leaf_driver getName] for $pin_name"
    }
    set first_master [$buffer getMaster]
    set first [late_arrival [get_pins $pin_name]]
    set best_master $first_master
    set best_error [expr {abs($first - $target)}]
    foreach name $::env(SRAM_TRIM_BUFFERS) {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "SRAM_TRIM_BUFFERS: no master $name"
      }
      $buffer swapMaster $master
      estimate_parasitics -placement
      sta::find_timing
      set trial [late_arrival [get_pins $pin_name]]
      if {abs($trial - $target) < $best_error} {
        set best_error [expr {abs($trial - $target)}]
        set best_master $master
      }
    }
    $buffer swapMaster $best_master
    estimate_parasitics -placement
    sta::find_timing
    set arrival [late_arrival [get_pins $pin_name]]
    puts [format "%-44s leaf mean %6.1f ps, %s %6.1f ps, trimmed to %s %6.1f ps" $pin_name $target \
      [$first_master getName] $first [$best_master getName] $arrival]
  }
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
partition_hold_derate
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
