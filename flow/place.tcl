# ============================================================================
# place.tcl : port buffers, electrical repair and detailed placement
# ============================================================================

set input_db $::env(BUILD_DIR)/4_gpl.odb
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both modes hold scan_en by case analysis, and the resizer leaves a constant
# net alone, which would leave the scan enable of every flop on one unbuffered
# net. The enable is freed for the repair only.
unset_case_analysis [get_ports scan_en]

# Every switching port gets its own buffer beside the pin, then slew,
# capacitance and fanout are repaired at the slow corner.
buffer_ports
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Repeaters that repair_design drops over a partition at the top must travel
# to the channel, so the search window follows the level.
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

write_db  $build_dir/5_place.odb
write_def $build_dir/5_place.def
