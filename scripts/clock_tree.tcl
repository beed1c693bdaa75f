# ============================================================================
# clock_tree.tcl : insertion delay, skew and SRAM clocks, flat
# ============================================================================

# Run with: sta -no_init -exit scripts/clock_tree.tcl, from make clock-tree,
# in the same settings as flat_timing.tcl, whose session it extends.

set keep_session 1
source scripts/flat_timing.tcl

# A partition timed alone is held to the partition's limits from its port.
set partition_limit 350.0
set partition_skew  80.0
set port_limit      595.0
set block_skew      100.0
if {[info exists ::env(PARTITION)] && $::env(PARTITION) eq "1"} {
  set port_limit $partition_limit
  set block_skew $partition_skew
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# A pin's clock arrival is taken midway between its early and late paths, so
# the derates do not count as skew.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
}

# Sinks by the partition copy they sit in, the level's own under its name
set copies {}
foreach level [lrange $levels 1 end] {
  foreach instance [get_cells -filter "ref_name == $level" *] {
    lappend copies [get_full_name $instance]
  }
}

proc copy_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::copies && [string first / $name] > 0 ? $first : $::top}]
}

# Flops are the edge-triggered registers, SRAMs the kit's macros.
set unclocked {}
set sinks {flop {} sram {}}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
foreach kind {flop sram} cells [list [all_registers -edge_triggered -cells] $macros] {
  foreach cell $cells {
    if {$kind eq "flop" && [string match fake* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set name [get_full_name $pin]
      set time [arrival $pin]
      set clock [clock_of $pin]
      if {$time eq "" || $clock eq ""} {
        lappend unclocked $name
        continue
      }
      dict lappend sinks $kind [list $name [copy_of $name] $clock $time]
    }
  }
}

proc span {entries} {
  set times [lmap entry $entries {lindex $entry 3}]
  if {[llength $times] == 0} {
    return {0.0 0.0}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set misses 0
set report [open [file join $::env(REPORTS) clock_tree_[string map {" " _} $label]_$corner.txt] w]
proc judge {passed line} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $line"
  puts $::report "[expr {$passed ? "PASS" : "FAIL"}]  $line"
  if {!$passed} {
    incr ::misses
  }
}

if {[llength $unclocked] > 0} {
  judge 0 "[llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
}
set flops [dict get $sinks flop]
if {[llength $flops] == 0} {
  judge 0 "no clocked flops"
}

# Each partition copy from its clk pin. The pin has no timing node of its
# own, so the top cell or port that drives it stands for it, and its wire to
# the pin counts against the partition.
foreach copy $copies {
  set members [lsearch -all -inline -exact -index 1 $flops $copy]
  set nets [get_nets -of_objects [get_pins $copy/clk]]
  set driver [get_pins -quiet -of_objects $nets -filter "direction == output && is_hierarchical == 0"]
  set ports [get_ports -quiet -of_objects $nets -filter "direction == input"]
  if {[llength $driver] == 0 && [llength $ports] == 1} {
    set driver [sta::find_pin [get_full_name $ports]]
  }
  if {[llength $driver] != 1} {
    judge 0 "$copy: the clk pin has [llength $driver] drivers"
    continue
  }
  set start [arrival $driver]
  lassign [span $members] early late
  judge [expr {$late - $start <= $partition_limit}] \
    [format "%-9s insertion from its clk pin %6.1f to %6.1f ps over %d flops (limit %.0f)" \
      $copy [expr {$early - $start}] [expr {$late - $start}] [llength $members] $partition_limit]
  judge [expr {$late - $early <= $partition_skew}] \
    [format "%-9s skew %6.1f ps (limit %.0f)" $copy [expr {$late - $early}] $partition_skew]
}

# Every flop from its clock port, clock by clock
foreach clock [lsort -unique [lmap entry $flops {lindex $entry 2}]] {
  set members [lsearch -all -inline -exact -index 2 $flops $clock]
  lassign [span $members] early late
  judge [expr {$late <= $port_limit}] \
    [format "%-9s insertion from the port %6.1f to %6.1f ps over %d flops (limit %.0f)" \
      $clock $early $late [llength $members] $port_limit]
  judge [expr {$late - $early <= $block_skew}] \
    [format "%-9s skew over all flops %6.1f ps (limit %.0f)" $clock [expr {$late - $early}] $block_skew]
}

# SRAM clock pins within the range of the flops beside them
if {[llength [dict get $sinks sram]] > 0} {
  set outside {}
  foreach sram [dict get $sinks sram] {
    lassign $sram name copy clock time
    set members [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 2 $flops $clock] $copy]
    lassign [span $members] early late
    puts $report [format "  %-64s %-6s %7.1f ps, flops %7.1f to %7.1f" $name $clock $time $early $late]
    if {$time < $early || $time > $late} {
      lappend outside [format "%s at %.1f ps" $name $time]
    }
  }
  set count [llength [dict get $sinks sram]]
  judge [expr {[llength $outside] == 0}] \
    [format "SRAM clock pins within their flops' range: %d of %d%s" [expr {$count - [llength $outside]}] $count \
      [expr {[llength $outside] ? ", first outside [lindex $outside 0]" : ""}]]
}

# Per-flop arrivals for the record
foreach entry [lsort -real -index 3 $flops] {
  puts $report [format "  %-64s %-9s %-7s %7.1f" {*}$entry]
}
close $report

if {$misses > 0} {
  exit 1
}
