# ============================================================================
# platform.mk : ASAP7 kit files, corners and cell lists
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
GDS_DIR      := $(PLATFORM_DIR)/gds
LYT_FILE     := $(PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour gives flops, taps, ties and clock buffers.
VT_TAGS      := L R SL
PRIMARY_VT   := L
VT_NAME_L    := LVT
VT_NAME_R    := RVT
VT_NAME_SL   := SLVT

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS      := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS       := $(foreach vt,$(VT_TAGS),$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit's SRAMs and register files come as abstracts only, with no layout.
GDS_ALLOW_EMPTY := fake.*

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# Slow is SS 0.63 V 100 C, fast FF 0.77 V 25 C, typical TT 0.70 V 0 C.
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib)

LIBS_SLOW    := $(strip $(call corner_libs,SS))
LIBS_FAST    := $(strip $(call corner_libs,FF))
LIBS_TYPICAL := $(strip $(call corner_libs,TT))

# Flops come from the primary flavour only
DFF_LIB      := $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(PRIMARY_VT))_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the stock list already bars the fractional
# sizes, scan flops and clock gates from mapping.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
TIE_HI       := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIE_LO       := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
MIN_BUF      := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
TAP_CELL     := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
# Every flavour has its own fillers, since the placer fills each implant
# region with cells of that flavour.
FILL_CELLS   := $(foreach vt,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
SITE         := asap7sc7p5t

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One of each kind in every cluster, on the clock port's tree and the chains.
# ASAP7 has no 2:1 multiplexer, so AO22 with an inverter serves as one.
SPARE_KINDS    := INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L \
                  AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L \
                  SDFHx1_ASAP7_75t_L
SPARE_SHARE    := 0.02
SPARE_REACH_UM := 15
SPARE_CLOCK    := clk
# Where clusters go: over the whole core, or near the level's own logic
SPARE_PLACES   := core
SPARE_KEEP_MARGIN_UM := 0

# ----------------------------------------------------------------------------
# Clock balancing and partition trunks (flow/cts.tcl)
# ----------------------------------------------------------------------------
# Off unless a level sets CLOCK_BALANCE_PERCENTILE or has partitions. Set with
# ':=', so that a partition built from the top's make does not take the
# top's values from the environment.
TREE_CLOCK               := clk
CLOCK_LAYERS             :=
LEAF_SLEW_PS             :=
LEAF_BUFFER              := BUFx8_ASAP7_75t_L
CLOCK_BALANCE_PERCENTILE :=
CLOCK_DELAY_STEP_PS      := 28
CLOCK_DELAY_BUFFER       := BUFx4_ASAP7_75t_L
TRUNK_STEP_UM            := 60
TRUNK_BUFFER             := BUFx12_ASAP7_75t_L
TRUNK_DELAY_BUFFER       := BUFx4_ASAP7_75t_L
TRUNK_TRIM_BUFFERS       := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                            BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
PARTITION_CLOCK_PS       :=
# Set by a level built from partitions (flow/pbr_top.mk). The default here
# keeps the top's value, which its make exports, out of the partitions'
# makes that it runs for their views.
PARTITION_HOLD_DERATE    :=
# Sizes tried for each SRAM's own leaf buffer (flow/cts.tcl)
SRAM_TRIM_BUFFERS        := $(TRUNK_TRIM_BUFFERS) BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Rounds of the ECO stage on the routed database (1 or 2)
ECO_ROUNDS               := 1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Only a typical view exists for the SRAMs and register files, so every
# corner reads it, with a 10% derate in the constraints.
macro_lef    = $(foreach m,$(1),$(LEF_DIR)/$(m).lef)
macro_lib    = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)

export PLATFORM_DIR TECH_LEF SC_LEFS LIBS_SLOW LIBS_FAST LIBS_TYPICAL DFF_LIB
export SPARE_KINDS SPARE_SHARE SPARE_REACH_UM SPARE_CLOCK SPARE_PLACES SPARE_KEEP_MARGIN_UM
export FILL_CELLS
export DONT_USE TIE_HI TIE_LO MIN_BUF TAP_CELL SITE PRIMARY_VT
