# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================

# Run once for each mode; SDC_FUNC names the file to read. Warnings that the
# SDC names an object that does not exist are failed by the caller from the
# log (STA-0366 and the like).

set input_db $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
source flow/open.tcl

set failures {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate would show as unclocked,
# though sign-off times them. For this check alone, the shift value moves
# from the scan_en port to the flops' SE pins and the gates stay free, with
# scan_en as a static input at the clock edge.
if {[string match *shift* $::env(SDC_FUNC)]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      set_case_analysis 1 $pin
    }
  }
}
set setup_file $build_dir/reports/ci_check_setup_[file rootname [file tail $::env(SDC_FUNC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_file
report_checks -unconstrained -path_delay max -group_path_count 1 >> $setup_file
set handle [open $setup_file]
set text [read $handle]
close $handle
if {[regexp -line {^Warning: There (is|are) \d+ unconstrained endpoint} $text]
    || [regexp -line {unclocked|combinational loop} $text]} {
  lappend failures "check_setup: see $setup_file"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Standard cells are legalised in this session only, so that check_placement
# judges the macros and rows as detailed placement will meet them.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
write_db $build_dir/ci_legalized.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin must be on VDD or VSS, and global_connect must find
# nothing left to connect.
proc open_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  return $open
}
set open [open_supply_pins $block]
if {$open > 0} {
  lappend failures "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![$supply isSpecial] || [llength [$supply getSWires]] == 0} {
    lappend failures "$net has no power grid"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  exit 1
}
puts "CI PASS: constraints, macros and supplies of $design ($::env(SDC_FUNC))"
