# ============================================================================
# tapcell.tcl : macro keep-outs, well taps and end caps
# ============================================================================

set input_db $::env(BUILD_DIR)/2_3_scan.odb
set skip_sdc 1
source flow/open.tcl

# Rows are cut back by the halo around every macro, so no cell lands in a
# macro's keep-out. Taps follow the kit's 25 um spacing.
set halo $::env(MACRO_HALO_UM)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $build_dir/2_floorplan.odb
