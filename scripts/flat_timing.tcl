# ============================================================================
# flat_timing.tcl : one-corner OpenSTA session over final netlists
# ============================================================================

# Run with: sta -no_init -exit scripts/flat_timing.tcl, from make flat-timing.
# LEVELS names the top first and then the partitions linked into it flat;
# with one level, partitions come from their Liberty views (VIEW_LIBS).
# MODE selects the constraints (func or shift).

set corner  $::env(CORNER)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set levels  $::env(LEVELS)
set top     [lindex $levels 0]
set final   $::env(FINAL)
set label   [expr {[llength $levels] > 1 ? "flat $top $mode" : "$top $mode"}]

proc fail {message} {
  puts "FAIL  $::label $::corner: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Standard cells first, so that times are in ps and loads in fF
suppress_msg 1212
set libraries [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
foreach library [concat $libraries $::env(MACRO_LIBS) $::env(VIEW_LIBS)] {
  if {[catch {read_liberty [need $library]} message]} {
    fail "cannot read $library: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
foreach level $levels {
  if {[catch {read_verilog [need [file join $final $level final.v]]} message]} {
    fail "cannot read $level netlist: $message"
  }
}
if {![link_design $top]} {
  fail "cannot link $top"
}

# Each partition copy takes its level's parasitics under its instance path.
proc read_parasitics {levels} {
  foreach level $levels {
    set spef [need [file join $::final $level final_$::corner.spef]]
    if {$level eq $::top} {
      read_spef $spef
      continue
    }
    foreach instance [get_cells -hierarchical -filter "ref_name == $level" *] {
      read_spef -path [get_full_name $instance] $spef
    }
  }
}
if {[catch {read_parasitics $levels} message]} {
  fail "cannot read parasitics: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC measures port budgets from the propagated tree. A load that it sets
# after the parasitics is only timed once they are read again. Before the
# tree is built (IDEAL_CLOCKS = 1), clocks stay ideal.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set clock_tree_built [expr {!$ideal}]
# Port budgets count from the mean clock arrival at the top's registers,
# which sign-off measures with the partitions as views. Flat, the SDC's
# at_mean_arrival would also count the partitions' flops, some 120 ps later
# on clk (run R15), so there the reference pin is chosen from the top's own
# registers by the same rule, and the SDC is read with that pin in place.
proc top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    if {[string first / [sta::get_full_name [$pin instance]]] >= 0} {
      continue
    }
    dict for {corner time} $corners {
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
      dict incr counts $corner
    }
  }
  if {![dict size $sums]} {
    fail "no top register on $clock"
  }
  set ranked {}
  dict for {pin corners} $pins {
    if {[string first / [sta::get_full_name [$pin instance]]] >= 0} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
      set off [expr {max($off, abs($time - $mean))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin]]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

set sdc_file [need constraints/$top.$mode.sdc]
if {[llength $levels] > 1} {
  set text [read [set handle [open $sdc_file]]]
  close $handle
  set split [string first "source /opt/signoff/sdc.tcl" $text]
  if {$split < 0} {
    fail "constraints source no sdc.tcl"
  }
  set head_file [file join $::env(REPORTS) flat_${mode}_${corner}_head.sdc]
  set tail_file [file join $::env(REPORTS) flat_${mode}_${corner}_tail.sdc]
  set handle [open $head_file w]
  puts $handle [string range $text 0 [expr {$split - 1}]]
  close $handle
  if {[catch {read_sdc $head_file} message]} {
    fail "cannot read constraints: $message"
  }
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
  source /opt/signoff/sdc.tcl
  set rest [string range $text $split end]
  foreach clock {clk reg_clk} {
    set pin [top_reference $clock]
    puts "      $label $corner: port budgets on $clock from [get_full_name [get_pins $pin]]"
    set pattern "\\\[at_mean_arrival $clock\\\]"
    set count [regsub -all $pattern $rest "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" rest]
    if {$count == 0} {
      fail "constraints have no at_mean_arrival $clock"
    }
  }
  set handle [open $tail_file w]
  puts $handle $rest
  close $handle
  set sdc_file $tail_file
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read constraints: $message"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# A planted miss for the check's own fault run
if {[info exists ::env(FAULT_SDC)] && $::env(FAULT_SDC) ne ""} {
  if {[catch {read_sdc [need $::env(FAULT_SDC)]} message]} {
    fail "cannot read $::env(FAULT_SDC): $message"
  }
}

# The partitions' constraints give the macros, which have only a typical
# view, twice the derate of other cells. Flat, the top's constraints must do
# the same.
set macro_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $macro_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late  1.10 -cell_delay $macro_cells
}
# Every level again, in the same order: the top's SPEF read alone would
# replace each net across a partition's edge with its top-level piece and
# leave the partition's piece unjoined (run R15: 1,703 drivers).
read_parasitics $levels

# A loaded driver without parasitics, or with a network that reaches only
# some of its loads, means a netlist and SPEF that do not belong together or
# a net across a partition's edge whose two pieces were not joined. Either
# leaves the timing unfounded, so the session fails on any.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set partial {}
set section ""
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    incr counted
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$section eq "unannotated"} {
    # A port's net carries the port's name in these netlists.
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend bare $name
    }
  } elseif {$section eq "partially unannotated"} {
    lappend partial $name
  }
}
if {$counted != 2} {
  fail "annotation report not understood"
}
set unannotated [expr {[llength $bare] + [llength $partial]}]
puts "      $label $corner: $unannotated nets not fully annotated ([llength $bare] without parasitics, [llength $partial] partly)"
if {$unannotated > 0} {
  set annotation_file [file join $::env(REPORTS) annotation_[string map {" " _} $label]_$corner.txt]
  set handle [open $annotation_file w]
  foreach name $bare {
    puts $handle "none     $name"
  }
  foreach name $partial {
    puts $handle "partial  $name"
  }
  close $handle
  fail "$unannotated nets not fully annotated, first [lindex [concat $bare $partial] 0] (list in $annotation_file)"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup and hold at the slow corner, hold at the fast one. Paths that cross
# a partition boundary are also reported on their own.
set checks [expr {$corner eq "slow" ? {{setup max} {hold min}} : {{hold min}}}]

set partitions [get_cells -quiet -filter "ref_name =~ pbr_*" *]
set boundary {}
if {[llength $partitions] > 0} {
  set boundary [get_pins -of_objects $partitions -filter "direction != internal"]
}

set report [file join $::env(REPORTS) timing_[string map {" " _} $label]_$corner.txt]
file delete $report
set figures {}
set verdict PASS
foreach item $checks {
  lassign $item check side
  set worst   [worst_slack -$side]
  set total   [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]

  set crossing ""
  if {[llength $boundary] > 0} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
    if {[llength $paths] > 0} {
      set crossing [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
  }

  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  if {$crossing ne ""} {
    report_checks -through $boundary -path_delay $side -group_path_count 3 \
      -format full_clock_expanded -digits 1 >> $report
  }

  set figure [format "%s WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $check $worst $total $failing]
  if {$crossing ne ""} {
    append figure [format ", worst across partitions %.1f ps" $crossing]
  }
  lappend figures $figure
  if {$worst < 0.0 || ($crossing ne "" && $crossing < 0.0)} {
    set verdict FAIL
  }
}

set figure "[join $figures {; }], every net annotated"
if {$ideal} {
  append figure ", ideal clocks"
}
# A session that goes on to other checks prints the figure alone.
if {[info exists keep_session]} {
  puts "      $label $corner: $figure"
} else {
  puts "$verdict  $label $corner: $figure"
  if {$verdict eq "FAIL"} {
    exit 1
  }
}
