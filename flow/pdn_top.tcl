# ============================================================================
# pdn_top.tcl : top power grid, rails to the M8 and M9 mesh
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
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 stripes feed the top's own cells in the channel and the
# centre column. M7 straps run north to south over everything, and the M8
# and M9 mesh above them is fed from the bumps and carries the supply pins.
# The deck's via spacing needs wider cut pitches from M6 to M7 and from M8
# to M9 than pdngen gives by default.
# M8 and M9 carry no signals, and at 0.4 ohm a square they set most of the
# drop: the mesh is as dense as the wide-wire spacing (1.6 um at widths of
# 1 um and more) allows, a strap of each rail every 6.4 um. On run R11's
# database, with each partition's current spread over its supply pins, the
# drop was 1.97% with straps every 25 um and 0.87% with this mesh (IR
# trial in the second pass record).
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 stripes; the top's M7 straps pass
# over them and drop onto every crossing.
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name partitions -macro -cells {pbr_slice pbr_rebind} \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/3_pdn.txt w]
puts $report "$design power grid, supply pins on $::env(SUPPLY_PIN_LAYER)"
foreach net_name {VDD VSS} {
  set connected [catch {check_power_grid -net $net_name} message]
  puts $report [format "%-4s %s" $net_name [expr {$connected ? "OPEN: $message" : "connected"}]]
}
close $report

write_db $build_dir/3_pdn.odb
