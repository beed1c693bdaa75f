# ============================================================================
# open.tcl : read views, a design and its constraints
# ============================================================================

# Callers set input_db (an .odb) or leave it unset to read the netlist, and
# may set corners to a list of slow, fast and typical.

if {![info exists corners]} {
  set corners {slow}
}
set build_dir $::env(BUILD_DIR)
set design    $::env(DESIGN)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Standard cells go first so that the SDC units are ps and fF. The macros
# have only a typical view, which every corner reads. Hardened partitions
# come with a view for each corner, and BLOCK_LIBS names the slow ones.
# The kit's libraries carry timing groups on output pins, which STA ignores.
suppress_message STA 1212

array set corner_libs [list \
  slow    $::env(LIBS_SLOW) \
  fast    $::env(LIBS_FAST) \
  typical $::env(LIBS_TYPICAL)]

proc corner_views {corner} {
  set views {}
  foreach lib $::env(BLOCK_LIBS) {
    lappend views [regsub {_slow\.lib$} $lib "_$corner.lib"]
  }
  return $views
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $corner_libs($corner) $::env(MACRO_LIBS) [corner_views $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [lindex $corners 0]
  foreach lib [concat $corner_libs($corner) $::env(MACRO_LIBS) [corner_views $corner]] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $build_dir/1_synth.v
  link_design $design
}

# ----------------------------------------------------------------------------
# Parasitics and cell choices
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5 (19 mohm/um) rather than the platform's
# average of 51 mohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {![info exists skip_sdc]} {
  read_sdc $::env(SDC_FUNC)
}

# A level built from partitions repairs hold with their launches made
# earlier than its constraints make them (PARTITION_HOLD_DERATE, on every
# partition instance): the partitions' fast views read hold at the top
# better than flat timing across the hierarchy does. The repair stages call
# this after they read the constraints; sign-off reads the constraints alone.
proc partition_hold_derate {} {
  if {![info exists ::env(PARTITION_HOLD_DERATE)] || $::env(PARTITION_HOLD_DERATE) eq ""} {
    return
  }
  if {$::env(BLACKBOXES) eq ""} {
    error "PARTITION_HOLD_DERATE is set on a level without partitions"
  }
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLACKBOXES)} {
      lappend instances [get_cells [$inst getName]]
    }
  }
  set names [lsort [lmap inst $instances {get_full_name $inst}]]
  if {[llength $names] == 0} {
    error "PARTITION_HOLD_DERATE: no instance of $::env(BLACKBOXES)"
  }
  set_timing_derate -early $::env(PARTITION_HOLD_DERATE) -cell_delay $instances
  puts "hold repair: early cell derate $::env(PARTITION_HOLD_DERATE) on [join $names { }]"
}
