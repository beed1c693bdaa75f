# ============================================================================
# pbr_top.mk : top settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partitions are black boxes here. Their RTL is read whole, since the
# reader resolves every module, and so are the views of the macros inside.
RTL_FILES        := rtl/pbr_pkg.sv $(filter-out rtl/pbr_pkg.sv,$(wildcard rtl/*.sv))
SLANG_ARGS       :=
INNER_MACROS     := fakeram7_256x32 fakeram7_256x34 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
# Placement-stage views of the partitions (make LEVEL=... abstract)
BLOCKS           := pbr_slice pbr_rebind
MACROS           :=
BLACKBOXES       := pbr_slice pbr_rebind
CLOCK_PERIOD_PS  := 1000
CELL_ESTIMATE    := 10000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Height: two slice rows (2 x 113.67 um) and the channel between them
# (30.78). Width: two slice columns (2 x 113.56), an 8 um strip for the port
# registers outside each, the controller (103.09) and a plain channel of
# 7.8 on each side of it. The controller stands 10.53 um off the south edge,
# which is the height it lacks against a slice, for the completion registers.
CORE_SIZE_UM     := 361.8 258.12
PORT_STRIP_UM    := 8.0
CORE_UTILIZATION := 0.50
UTIL_TOLERANCE   := 0.05
ASPECT_RATIO     := 0.757
CHANNEL_UM       := 30.0
CORE_MARGIN_UM   := 2.16
MACRO_HALO_UM    := 2.0
DPID_CHANNEL_UM  := 0
MACRO_ROW_MIN_UM := 0
PDN_SCRIPT       := flow/pdn_top.tcl
MIN_LAYER        := M2
MAX_LAYER        := M7
SUPPLY_PIN_LAYER := M9
PIN_LAYER_H      := M4
PIN_LAYER_V      := M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS      := 5
# Chains by clock; every chain stays within one clock
SCAN_DOMAINS     := clk:0,1,2,3 reg_clk:4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root crosses the die to the port clock gates and the top's registers,
# so it starts from a BUFx24 and may use BUFx16f and BUFx24 stages. The tree
# builder puts the 66 port clock gates on a macro tree, clustered here to
# within 40 um so that no gate hangs on a long wire. The registers' groups
# are then balanced by delay to the 90th percentile of their means, and the
# partitions' clock pins get a trunk of their own (flow/cts.tcl).
CTS_ARGS         := -root_buf BUFx24_ASAP7_75t_L \
                    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                    -sink_clustering_enable -macro_clustering_max_diameter 40 -macro_clustering_size 4
CLOCK_BALANCE_PERCENTILE := 90
# Clock nets routed on M5 to M7, near the M5 wires that the tree stage
# estimates: on the lower layers a leaf net took 168 ps where its estimate
# gave about 40.
CLOCK_LAYERS     := M5-M7
# reg_clk is clk divided by two with rising edges aligned: its tree is
# delayed to the same target, so that paths between the two see no skew.
TREE_CLOCK       := clk reg_clk
# Slow-corner clock slew above which a leaf's far registers get a leaf
# buffer of their own (the typical-corner limit is 60 ps)
LEAF_SLEW_PS     := 50
# Mean late arrival at the slow corner from a partition's clock pin to its
# flops, from its own database with the views' constraints (make
# partition-latency on runs R5 and R7)
PARTITION_CLOCK_PS := pbr_slice:223 pbr_rebind:227
# Early cell derate on the partitions' instances for the top's hold repairs,
# in place of the constraints' 0.95: flat timing across the hierarchy read
# hold from a slice's register to a port register's skid buffer at -1.9 ps
# (run R32, u_slice0 dec_dpid[9] to skid_data_q[40]; R29 +1.1, R16 +1.5),
# where the top, which reads the slice's fast view, had repaired to its
# margin. At 0.90 each partition's clock-to-output arcs are read 5% of
# their delay earlier at the repair than sign-off reads them.
PARTITION_HOLD_DERATE := 0.90

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Detailed placement search window in um (empty: the placer's own)
DPL_MAX_DISPLACEMENT := 60 60
PLACE_DENSITY    := 0.60
# Spare clusters only near the top's own logic: the 15 um reach over all of
# the free core took 148 clusters (9.2% of the instances, run R14), most of
# them over the empty north channel. The tree and repair buffers that come
# later land within 6 um of the logic placed now.
SPARE_PLACES     := logic
SPARE_KEEP_MARGIN_UM := 6
NAMED_PATHS      := commit

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
# Rip-up rounds before the congestion map is taken as it stands. The
# partitions block M1 to M7 for the router, so a net from the channel to the
# completion strip must detour round the controller, and the maze search
# widens far enough for that only after more than 10 rounds.
GRT_ITERATIONS   := 50

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# A second round on the extracted result of the first: in run R11 the first
# round's hold buffers on long input nets left 12 slew misses, and its
# estimates of the rerouted nets left 0.8 ps of setup and 1.6 ps of hold
# that only the extraction of its result showed.
ECO_ROUNDS       := 2
