# ============================================================================
# ir_partitions.tcl : static IR drop of the top with each partition's current
#                     spread over its supply pins
# ============================================================================

# Run as: openroad -exit scripts/ir_partitions.tcl, with
#   IR_DB        the top's final database
#   IR_POWER     the instance powers of the top's sign-off power run
#                (power/instances.tsv: instance, cell, ..., total_w)
#   IR_BLOCKS    "master:report.json ..." for each hardened partition, whose
#                own sign-off run gives its power (figures.power_mw)
#   IR_SOURCES   the sign-off configuration with the bumps (sources.NET)
#   IR_LIMIT_PCT the limit in percent of the supply
#   IR_VOLTS     the supply
#   IR_OUT       a folder for the voltage files
#
# The solver puts the current of a hardened block on one node of each of its
# supply pin shapes, at the block's centre line. A partition's supply pins
# are M6 stripes across its whole width, so its current ran along those
# stripes to their middles, and the drop seen at the top was mostly the
# partition's own M6 (run R11: 3.4 mA arriving from each side at x = 183.05
# um on one controller stripe, 0.05 mA at its ends). Here each stripe is cut
# into pieces of PIECE_UM, each with its node, so that the current enters
# along the stripe, as the partition's cells draw it. The partition's own
# drop below its pins is its own run's. The old shapes cannot be removed
# from a read master, so each keeps its share (one part in 22) at the
# centre, which errs on the high side.
#
# Layer and via resistances are those that sign-off's ir step applies
# (ohm a square, ohm a cut).

package require json

set piece_um 5.4
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}

proc fail {message} {
  puts "FAIL  ir with partitions spread: $message"
  exit 1
}

foreach var {IR_DB IR_POWER IR_BLOCKS IR_SOURCES IR_LIMIT_PCT IR_VOLTS IR_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    fail "$var is not set"
  }
}
foreach file [list $::env(IR_DB) $::env(IR_POWER) $::env(IR_SOURCES)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
file mkdir $::env(IR_OUT)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------
set watts [dict create]
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  fail "$::env(IR_POWER) has an unknown header: $header"
}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 3 || ![string is double -strict [lindex $fields end]]} {
    fail "unparsed line in $::env(IR_POWER): $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $handle

set block_masters {}
foreach pair $::env(IR_BLOCKS) {
  lassign [split $pair :] master report
  if {![file readable $report]} {
    fail "$report cannot be read"
  }
  set handle [open $report]
  set data [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $data figures power_mw]} {
    fail "$report has no power_mw"
  }
  set mw [dict get $data figures power_mw]
  lappend block_masters $master
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set watts [$inst getName] [expr {$mw / 1000.0}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no instance of $master"
  }
  puts [format "      %s: %.2f mW on each of %d instances (its own run)" $master $mw $count]
}

# ----------------------------------------------------------------------------
# Partition supply pins in pieces
# ----------------------------------------------------------------------------
set piece [expr {round($piece_um * $dbu)}]
foreach name $block_masters {
  set master [[ord::get_db] findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] == 0} {
      fail "$name [$mterm getName] has no pin shapes"
    }
    set mpin [odb::dbMPin_create $mterm]
    set pieces 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x1 - $x0 >= $y1 - $y0} {
        for {set x $x0} {$x < $x1} {incr x $piece} {
          odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
          incr pieces
        }
      } else {
        for {set y $y0} {$y < $y1} {incr y $piece} {
          odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {min($y + $piece, $y1)}]
          incr pieces
        }
      }
    }
    puts "      $name [$mterm getName]: [llength $shapes] pin shapes, $pieces pieces added"
  }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  }
}
if {$powered < 0.95 * [dict size $watts]} {
  fail "only $powered of [dict size $watts] powers found an instance"
}

# ----------------------------------------------------------------------------
# Bumps as the only sources
# ----------------------------------------------------------------------------
set handle [open $::env(IR_SOURCES)]
set text [read $handle]
close $handle
set verdict PASS
set lines {}
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no sources.$net in $::env(IR_SOURCES)"
  }
  set body [string range $text $start $end]
  set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $points] == 0} {
    fail "sources.$net has no points"
  }
  set db_net [$block findNet $net]
  # The net's pins become plain wires, and the bumps its only pins.
  set wire [odb::dbSWire_create $db_net ROUTED]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $db_net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach {all layer x y} $points {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  set file $::env(IR_OUT)/$net.voltage.csv
  file delete $file
  analyze_power_grid -net $net -voltage_file $file
  if {![file readable $file]} {
    fail "the solver wrote no voltage file for $net"
  }
  # Worst drop over the instances' supply nodes
  set handle [open $file]
  gets $handle
  set worst 0.0
  set where ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      fail "unparsed line in $file: $line"
    }
    set drop [expr {$net eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $handle
  set pct [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  set status [expr {$pct <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set verdict FAIL
  }
  lappend lines [format "%s  ir with partitions spread: %s %.3f%% (%.1f mV) at %s, limit %s%%, %d bump points" \
    $status $net $pct [expr {1000 * $worst}] $where $::env(IR_LIMIT_PCT) [expr {[llength $points] / 4}]]
}
foreach line $lines {
  puts $line
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
