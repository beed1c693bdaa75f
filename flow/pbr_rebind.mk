# ============================================================================
# pbr_rebind.mk : rebind controller settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
RTL_FILES        := rtl/pbr_pkg.sv rtl/pbr_secded_encode.sv rtl/pbr_secded_decode.sv \
                    rtl/pbr_sram_sp.sv rtl/pbr_regfile_2p.sv rtl/pbr_clock_gate.sv \
                    $(filter-out rtl/pbr_rebind.sv,$(wildcard rtl/pbr_rebind_*.sv)) rtl/pbr_rebind.sv
MACROS           := fakeram_256x64 fakeregfile_64x64
BLACKBOXES       :=
SLANG_ARGS       :=
INNER_MACROS     :=
BLOCKS           :=
CLOCK_PERIOD_PS  := 1000
CELL_ESTIMATE    := 18000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed as built (105.948 x 106.110 um die), so CORE_SIZE_UM
# sets the core and CORE_UTILIZATION is not read.
CORE_UTILIZATION := 0.60
UTIL_TOLERANCE   := 0.02
ASPECT_RATIO     := 1.0
CORE_MARGIN_UM   := 1.08
MACRO_HALO_UM    := 1.0
CORE_SIZE_UM     := 103.788 103.95
PORT_STRIP_UM    :=
CHANNEL_UM       :=
DPID_CHANNEL_UM  := 0
# Two counter macros and a logic channel of 10 um stand side by side on
# each of the north row's halves, with the staging SRAM between them.
MACRO_ROW_MIN_UM := 90.0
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
# Detailed placement search window in um (empty: the placer's own). In
# trial run R38, with seven entries a stream, the tree stage's hold buffers
# found no site within the placer's own window (27 um) beside the completion
# counters, and legalization failed on 9 cells.
DPL_MAX_DISPLACEMENT := 60 60
PLACE_DENSITY    := 0.68
NAMED_PATHS      := counter_loop

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
# Rip-up rounds before the congestion map is taken as it stands
GRT_ITERATIONS   := 50

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# A second round on the extracted result of the first: in run R35 the first
# round estimated +5.0 ps of setup on its rerouted nets, and sign-off read
# -5.0 ps on the extracted result (rst_n through an AND3x1 into
# g_complete[0].u_merge.slot_dropped[28]_reg).
ECO_ROUNDS       := 2
