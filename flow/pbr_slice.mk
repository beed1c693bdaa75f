# ============================================================================
# pbr_slice.mk : lookup slice settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
RTL_FILES        := rtl/pbr_pkg.sv rtl/pbr_secded_encode.sv rtl/pbr_secded_decode.sv \
                    rtl/pbr_sram_sp.sv rtl/pbr_clock_gate.sv \
                    $(filter-out rtl/pbr_slice.sv,$(wildcard rtl/pbr_slice_*.sv)) rtl/pbr_slice.sv
MACROS           := fakeram7_256x32 fakeram7_256x34 fakeram7_64x256
BLACKBOXES       :=
SLANG_ARGS       :=
INNER_MACROS     :=
BLOCKS           :=
CLOCK_PERIOD_PS  := 1000
CELL_ESTIMATE    := 22000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core area is (cell area + macro area) / utilization, near square.
CORE_UTILIZATION := 0.53
UTIL_TOLERANCE   := 0.02
ASPECT_RATIO     := 1.0
CORE_MARGIN_UM   := 1.08
MACRO_HALO_UM    := 1.0
CORE_SIZE_UM     :=
PORT_STRIP_UM    :=
CHANNEL_UM       :=
DPID_CHANNEL_UM  := 15.0
# Macros 77.3 um, DPID channel 15, two logic channels of 6 and two
# back-to-back halo gaps of 2 give the narrowest core that holds the row.
MACRO_ROW_MIN_UM := 110.0
PDN_SCRIPT       := flow/pdn.tcl
# M5 stripe pitch: 5.4 um left the controller 0.96% of drop against 0.75%
# (run R3), the worst at clock tree buffers between via stacks.
PDN_M5_PITCH_UM  := 2.7
MIN_LAYER        := M2
MAX_LAYER        := M6
SUPPLY_PIN_LAYER := M6
PIN_LAYER_H      := M4
PIN_LAYER_V      := M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS      := 4
# Chains by clock; every chain stays within one clock
SCAN_DOMAINS     := clk:0,1,2,3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A BUFx12 root with BUFx4 to BUFx12 stages keeps the insertion delay well
# inside the partition's cap.
CTS_ARGS         := -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                    -sink_clustering_enable

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Detailed placement search window in um (empty: the placer's own)
DPL_MAX_DISPLACEMENT :=
PLACE_DENSITY    := 0.68
NAMED_PATHS      := decoder_to_interleave

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
# Rip-up rounds before the congestion map is taken as it stands
GRT_ITERATIONS   := 50
