# ============================================================================
# pdn.tcl : partition power grid, M1 to M6
# ============================================================================

set input_db $::env(BUILD_DIR)/2_floorplan.odb
set skip_sdc 1
source flow/open.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 stripes run north to south and the
# M6 stripes east to west, which are also the block's supply pins. The M5
# pitch (PDN_M5_PITCH_UM) sets how far an M2 rail carries a cell's current to
# the next via stack, which is where most of a partition's drop lies.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_M5_PITCH_UM) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. M5 stripes at
# a finer pitch over each macro land on every bar and rise to the M6 stripes.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/3_pdn.txt w]
puts $report "$design power grid, supply pins on $::env(SUPPLY_PIN_LAYER)"
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set count [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer via
      } else {
        set layer [[$box getTechLayer] getName]
      }
      dict incr count $layer
    }
  }
  set connected [catch {check_power_grid -net $net_name} message]
  puts $report [format "%-4s %-10s %s" $net_name [expr {$connected ? "OPEN" : "connected"}] $count]
}
close $report

write_db $build_dir/3_pdn.odb
