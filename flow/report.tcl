# ============================================================================
# report.tcl : slow-corner timing and area after a placement stage
# ============================================================================

# Sourced at the end of a stage's own session (report_in_session set), it
# reports that session's state. Run alone, it reads the stage's database with
# placement parasitics and ideal clocks.
set stage $::env(STAGE)
if {![info exists report_in_session]} {
  set input_db $::env(BUILD_DIR)/$stage.odb
  source flow/open.tcl
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Named paths
# ----------------------------------------------------------------------------
proc macro_pins {master pattern} {
  get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name =~ $pattern"
}

set named {}
switch $design {
  pbr_slice {
    # Decoder compare and first hit, way and the interleave SRAM address
    dict set named decoder_to_interleave [list -to [macro_pins fakeram7_256x32 addr_in*]]
  }
  pbr_rebind {
    # Counter read-modify-write: forward, add and back into the macro's write
    # port and the forwarding register within one cycle
    dict set named counter_loop [list -to [concat [macro_pins fakeregfile_64x64 wdata_in*] \
                                                  [get_cells -quiet *u_counter.last_row*]]]
  }
  pbr_top {
    # Commit strobe from the controller across the spine
    dict set named commit [list -through [get_pins -quiet */commit]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $build_dir/reports/$stage.txt
set handle [open $report_file w]
puts $handle "$design $stage, corners $corners (slow SS 0.63 V 100 C, fast FF 0.77 V 25 C), derates 0.95 and 1.05"
puts $handle ""
puts $handle [format "%-28s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-28s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %10d" "setup endpoints failing" [sta::endpoint_violation_count max]]
if {[llength $corners] > 1} {
  puts $handle [format "%-28s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "%-28s %10d" "hold endpoints failing" [sta::endpoint_violation_count min]]
}
dict for {name arguments} $named {
  if {[llength [lindex $arguments 1]] == 0 || [catch {find_timing_paths {*}$arguments -path_delay max -group_path_count 1} paths]} {
    set paths {}
  }
  if {[llength $paths] == 0} {
    puts $handle [format "%-28s %10s" "slack $name" "no path"]
  } else {
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts $handle [format "%-28s %10.1f ps" "slack $name" $slack]
  }
}

# Worst slack by path class at a top built from partition views
if {$design eq "pbr_top"} {
  set partition_cells [get_cells -filter "ref_name =~ pbr_*" *]
  set partition_in    [get_pins -of_objects $partition_cells -filter "direction == input"]
  set partition_out   [get_pins -of_objects $partition_cells -filter "direction == output"]
  set top_flops       [get_cells -filter "ref_name !~ pbr_*" [all_registers]]
  set top_clock_pins  [get_pins -of_objects $top_flops -filter "name == CLK"]
  set top_data_pins   [get_pins -of_objects $top_flops -filter "direction == input && name != CLK"]
  set classes [list \
    "inputs to top flops"       [list -from [all_inputs] -to $top_data_pins] \
    "top flops to outputs"      [list -from $top_clock_pins -to [all_outputs]] \
    "top flops to partitions"   [list -from $top_clock_pins -to $partition_in] \
    "partitions to top flops"   [list -through $partition_out -to $top_data_pins] \
    "partition to partition"    [list -through $partition_out -to $partition_in] \
    "top flop to top flop"      [list -from $top_clock_pins -to $top_data_pins] \
    "reg_clk to clk"            [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
    "clk to reg_clk"            [list -from [get_clocks clk] -to [get_clocks reg_clk]]]
  puts $handle ""
  foreach {name arguments} $classes {
    if {[catch {find_timing_paths {*}$arguments -path_delay max -group_path_count 1} paths] || [llength $paths] == 0} {
      puts $handle [format "%-28s %10s" $name "no path"]
      continue
    }
    set worst [lindex $paths 0]
    puts $handle [format "%-28s %10.1f ps   %s -> %s" $name [sta::time_sta_ui [$worst slack]] \
      [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set flavour(L) 0
set flavour(R) 0
set flavour(SL) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    incr flavour($tag)
  }
}
puts $handle ""
puts $handle [format "%-28s %10d" "standard cells" $cells]
puts $handle [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $flavour(SL) / $cells}]]
puts $handle [format "%-28s %10.1f %%" "utilization (with macros)" [expr {100.0 * $cell_area / $core_area}]]
puts $handle ""
close $handle

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
if {[llength $corners] > 1} {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
dict for {name arguments} $named {
  set handle [open $report_file a]
  puts $handle "\nNamed path $name"
  close $handle
  if {[llength [lindex $arguments 1]] == 0} {
    continue
  }
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Partition input pins
# The views give each input the kit's transition limit, so the worst of
# them is reported beside the cells' own figures.
set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ pbr_*" *] \
  -filter "direction == input"]
if {[llength $partition_inputs] > 0} {
  set worst_pin ""
  set worst_slew 0.0
  foreach pin $partition_inputs {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set handle [open $report_file a]
  puts $handle [format "\nworst partition input slew  %.1f ps at %s (%d pins)" $worst_slew $worst_pin \
    [llength $partition_inputs]]
  close $handle
}
