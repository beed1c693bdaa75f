# ============================================================================
# Makefile : Hatchery-PBR implementation flow
# ============================================================================

LEVEL   ?= pbr_slice
THREADS ?= 4

SHELL   := /bin/bash
B       := build/$(LEVEL)

include flow/platform.mk
include flow/$(LEVEL).mk
include flow/checks.mk

ADDER_ARCH   ?= sklansky
ABC_LOAD_FF  ?= 3.9
MACRO_LEFS   := $(call macro_lef,$(MACROS))
MACRO_LIBS   := $(call macro_lib,$(MACROS))
INNER_LIBS   := $(call macro_lib,$(INNER_MACROS))
BLOCK_LEFS   := $(foreach b,$(BLOCKS),build/$(b)/$(b).lef)
BLOCK_LIBS   := $(foreach b,$(BLOCKS),build/$(b)/$(b)_slow.lib)
BLOCK_GDS    := $(foreach b,$(BLOCKS),build/$(b)/final.gds)
SDC_FUNC     := constraints/$(LEVEL).func.sdc
SDC_SHIFT    := constraints/$(LEVEL).shift.sdc

export DESIGN := $(LEVEL)
export BUILD_DIR := $(B)
export THREADS RTL_FILES MACROS MACRO_LEFS MACRO_LIBS INNER_LIBS BLOCK_LEFS BLOCK_LIBS CORE_SIZE_UM PORT_STRIP_UM BLACKBOXES SLANG_ARGS CLOCK_PERIOD_PS
export ADDER_ARCH ABC_LOAD_FF SDC_FUNC SDC_SHIFT
export CORE_UTILIZATION UTIL_TOLERANCE ASPECT_RATIO CORE_MARGIN_UM MACRO_HALO_UM
export PDN_M5_PITCH_UM DPID_CHANNEL_UM MACRO_ROW_MIN_UM MIN_LAYER MAX_LAYER SUPPLY_PIN_LAYER PIN_LAYER_H PIN_LAYER_V
export LEAF_SLEW_PS LEAF_BUFFER CLOCK_LAYERS TREE_CLOCK CLOCK_BALANCE_PERCENTILE CLOCK_DELAY_STEP_PS CLOCK_DELAY_BUFFER TRUNK_STEP_UM TRUNK_BUFFER TRUNK_DELAY_BUFFER TRUNK_TRIM_BUFFERS SRAM_TRIM_BUFFERS PARTITION_CLOCK_PS PARTITION_HOLD_DERATE
export SCAN_CHAINS SCAN_DOMAINS CTS_ARGS DPL_MAX_DISPLACEMENT GRT_ITERATIONS PLACE_DENSITY NAMED_PATHS CELL_ESTIMATE

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODBPY    := openroad -python -no_init -no_splash -exit
RUN      := flow/run.sh

.PHONY: all synth floorplan pdn gpl place groute cts grt route eco final gds images layout-image abstract clean-level \
        signoff bumps tcl ci-flow ci-checks check-floorplan check-floorplan-fault decoder-study model bench-steady ci FORCE
.DELETE_ON_ERROR:

all: place groute images

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's own inputs and settings and is
# rewritten only when they change, so stages rerun by content, not by date.
# Two makes may bring one partition's stamps up to date at once (make
# signoff run again on a build: the top's views and the slice's rev B), so
# each writes its own temporary, named by its shell's process number
# ($$$$$$$$ here is $$ to the shell), and replaces the stamp in one rename.
define stamp_rule
$(B)/.$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) | cut -c1-64; echo '$(foreach v,$(3),$(v)=$($(v)))'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

SYNTH_FILES  := flow/synth.tcl $(RTL_FILES)
SYNTH_VARS   := DESIGN RTL_FILES MACROS INNER_MACROS BLACKBOXES SLANG_ARGS CLOCK_PERIOD_PS ADDER_ARCH ABC_LOAD_FF \
                LIBS_SLOW DFF_LIB DONT_USE TIE_HI TIE_LO MIN_BUF
FP_FILES     := flow/open.tcl flow/floorplan.tcl flow/tracks.tcl flow/floorplan_$(LEVEL).py flow/odb_common.py \
                flow/scan_replace.py flow/tapcell.tcl $(BLOCK_LEFS)
FP_VARS      := CORE_SIZE_UM PORT_STRIP_UM BLOCK_LEFS CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN_UM MACRO_HALO_UM DPID_CHANNEL_UM MACRO_ROW_MIN_UM \
                PIN_LAYER_H PIN_LAYER_V TAP_CELL SITE MACRO_LEFS
PDN_FILES    := flow/open.tcl $(PDN_SCRIPT)
PDN_VARS     := SUPPLY_PIN_LAYER MAX_LAYER PDN_M5_PITCH_UM
GPL_FILES    := flow/open.tcl flow/global_place.tcl flow/spares.py flow/scan_stitch.py flow/report.tcl $(SDC_FUNC) $(BLOCK_LIBS)
GPL_VARS     := PLACE_DENSITY SCAN_CHAINS SCAN_DOMAINS MIN_LAYER MAX_LAYER SPARE_KINDS SPARE_SHARE SPARE_REACH_UM SPARE_CLOCK SPARE_PLACES SPARE_KEEP_MARGIN_UM
PLACE_FILES  := flow/open.tcl flow/place.tcl flow/report.tcl $(SDC_FUNC) $(BLOCK_LIBS)
PLACE_VARS   := MIN_LAYER MAX_LAYER DPL_MAX_DISPLACEMENT
GRT_FILES    := flow/open.tcl flow/congestion.tcl
GRT_VARS     := MIN_LAYER MAX_LAYER GRT_ITERATIONS
CTS_FILES    := flow/open.tcl flow/cts.tcl flow/report.tcl $(SDC_FUNC) $(BLOCK_LIBS)
CTS_VARS     := MIN_LAYER MAX_LAYER DPL_MAX_DISPLACEMENT CTS_ARGS TREE_CLOCK CLOCK_BALANCE_PERCENTILE CLOCK_DELAY_STEP_PS \
                CLOCK_DELAY_BUFFER TRUNK_STEP_UM TRUNK_BUFFER TRUNK_DELAY_BUFFER TRUNK_TRIM_BUFFERS SRAM_TRIM_BUFFERS PARTITION_CLOCK_PS PARTITION_HOLD_DERATE LEAF_SLEW_PS LEAF_BUFFER
ROUTE_G_FILES := flow/open.tcl flow/groute.tcl flow/report.tcl $(SDC_FUNC) $(BLOCK_LIBS)
ROUTE_G_VARS := MIN_LAYER MAX_LAYER GRT_ITERATIONS DPL_MAX_DISPLACEMENT CLOCK_LAYERS PARTITION_HOLD_DERATE
ROUTE_D_FILES := flow/open.tcl flow/droute.tcl
ROUTE_D_VARS := MIN_LAYER MAX_LAYER
ECO_FILES    := flow/open.tcl flow/extract.tcl flow/eco.tcl $(SDC_FUNC) $(BLOCK_LIBS)
FINAL_FILES  := flow/open.tcl flow/final.tcl flow/report.tcl $(SDC_FUNC) $(BLOCK_LIBS)
GDS_FILES    := flow/gds.py $(BLOCK_GDS)

$(eval $(call stamp_rule,synth,$(SYNTH_FILES),$(SYNTH_VARS)))
$(eval $(call stamp_rule,floorplan,$(FP_FILES),$(FP_VARS)))
$(eval $(call stamp_rule,pdn,$(PDN_FILES),$(PDN_VARS)))
$(eval $(call stamp_rule,gpl,$(GPL_FILES),$(GPL_VARS)))
$(eval $(call stamp_rule,place,$(PLACE_FILES),$(PLACE_VARS)))
$(eval $(call stamp_rule,groute,$(GRT_FILES),$(GRT_VARS)))
$(eval $(call stamp_rule,cts,$(CTS_FILES),$(CTS_VARS)))
$(eval $(call stamp_rule,grt,$(ROUTE_G_FILES),$(ROUTE_G_VARS)))
$(eval $(call stamp_rule,drt,$(ROUTE_D_FILES),$(ROUTE_D_VARS)))
$(eval $(call stamp_rule,eco,$(ECO_FILES),MIN_LAYER MAX_LAYER DPL_MAX_DISPLACEMENT CLOCK_LAYERS ECO_ROUNDS PARTITION_HOLD_DERATE))
$(eval $(call stamp_rule,final,$(FINAL_FILES),FILL_CELLS))
$(eval $(call stamp_rule,gds,$(GDS_FILES),SC_GDS GDS_ALLOW_EMPTY))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:     $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn:       $(B)/3_pdn.odb
gpl:       $(B)/4_gpl.odb
place:     $(B)/5_place.odb
groute:    $(B)/reports/congestion.rpt
cts:       $(B)/6_cts.odb
grt:       $(B)/7_groute.odb
route:     $(B)/8_route.odb
eco:       $(B)/9_eco.odb
final:     $(B)/final.odb
gds:       $(B)/final.gds

$(B)/1_synth.v: $(B)/.synth.sha
	$(RUN) 1_synth yosys -c flow/synth.tcl
	@python3 flow/cell_report.py $(B)/reports/synth_stat.txt $(CELL_ESTIMATE) | tee $(B)/reports/1_synth.txt

$(B)/2_floorplan.odb: $(B)/1_synth.v $(B)/.floorplan.sha
	$(RUN) 2_1_floorplan $(OPENROAD) flow/floorplan.tcl
	$(RUN) 2_2_macros_pins $(ODBPY) flow/floorplan_$(LEVEL).py
	$(RUN) 2_3_scan_replace $(ODBPY) flow/scan_replace.py
	$(RUN) 2_4_tapcell $(OPENROAD) flow/tapcell.tcl

$(B)/3_pdn.odb: $(B)/2_floorplan.odb $(B)/.pdn.sha
	$(RUN) 3_pdn $(OPENROAD) $(PDN_SCRIPT)

$(B)/4_gpl.odb: $(B)/3_pdn.odb $(B)/.gpl.sha
	$(RUN) 4_1_global_place $(OPENROAD) flow/global_place.tcl
	$(RUN) 4_2_spares $(ODBPY) flow/spares.py
	$(RUN) 4_3_scan_stitch $(ODBPY) flow/scan_stitch.py
	$(RUN) 4_4_report env STAGE=4_gpl $(OPENROAD) flow/report.tcl

$(B)/5_place.odb: $(B)/4_gpl.odb $(B)/.place.sha
	$(RUN) 5_1_place $(OPENROAD) flow/place.tcl
	$(RUN) 5_2_report env STAGE=5_place $(OPENROAD) flow/report.tcl

$(B)/reports/congestion.rpt: $(B)/5_place.odb $(B)/.groute.sha
	$(RUN) 6_global_route $(OPENROAD) flow/congestion.tcl

$(B)/6_cts.odb: $(B)/5_place.odb $(B)/.cts.sha
	$(RUN) 6_cts env STAGE=6_cts $(OPENROAD) flow/cts.tcl

$(B)/7_groute.odb: $(B)/6_cts.odb $(B)/.grt.sha
	$(RUN) 7_groute env STAGE=7_groute $(OPENROAD) flow/groute.tcl

$(B)/8_route.odb: $(B)/7_groute.odb $(B)/.drt.sha
	$(RUN) 8_droute $(OPENROAD) flow/droute.tcl

# A further round (ECO_ROUNDS = 2) extracts the repaired database and
# repairs again what its new wires show.
$(B)/9_eco.odb: $(B)/8_route.odb $(B)/.eco.sha
	$(RUN) 9_1_extract $(OPENROAD) flow/extract.tcl
	$(RUN) 9_2_eco $(OPENROAD) flow/eco.tcl
	$(if $(filter 2,$(ECO_ROUNDS)),$(RUN) 9_3_extract env ECO_INPUT=9_eco $(OPENROAD) flow/extract.tcl)
	$(if $(filter 2,$(ECO_ROUNDS)),$(RUN) 9_4_eco env ECO_INPUT=9_eco $(OPENROAD) flow/eco.tcl)

$(B)/final.odb: $(B)/9_eco.odb $(B)/.final.sha
	$(RUN) 10_final env STAGE=final $(OPENROAD) flow/final.tcl

$(B)/final.gds: $(B)/final.odb $(B)/.gds.sha
	$(RUN) 11_gds env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -r flow/gds.py \
	  -rd def_file=$(B)/final.def -rd out=$@ -rd design=$(LEVEL) -rd lyt=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" \
	  -rd gds_files="$(SC_GDS) $(BLOCK_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd blocks="$(BLOCKS)"

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
abstract: $(B)/$(LEVEL).lef

$(B)/$(LEVEL).lef: $(B)/final.odb flow/abstract.tcl flow/view_limits.py $(SDC_FUNC)
	$(RUN) 8_abstract_slow env VIEW_CORNER=slow $(OPENROAD) flow/abstract.tcl
	$(RUN) 8_abstract_fast env VIEW_CORNER=fast $(OPENROAD) flow/abstract.tcl
	$(RUN) 8_abstract_typical env VIEW_CORNER=typical $(OPENROAD) flow/abstract.tcl

# A level built from partitions has their views brought up to date first.
define block_views
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib: FORCE
	$$(MAKE) LEVEL=$(1) abstract

build/$(1)/final.gds: FORCE
	$$(MAKE) LEVEL=$(1) gds
endef
$(foreach block,$(BLOCKS),$(eval $(call block_views,$(block))))

$(B)/.floorplan.sha $(B)/.gpl.sha $(B)/.place.sha: $(BLOCK_LEFS) $(BLOCK_LIBS)
$(B)/.gds.sha: $(BLOCK_GDS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
images: $(B)/reports/placement.png $(B)/reports/congestion.png

# The routed layout, drawn from the final GDS
layout-image: $(B)/reports/layout.png

$(B)/reports/layout.png: $(B)/final.gds flow/layout_image.py
	$(RUN) 12_image_layout klayout -zz -r flow/layout_image.py \
	  -rd gds=$(B)/final.gds -rd out=$@ -rd lefs="$(call macro_lef,$(MACROS) $(INNER_MACROS))"

$(B)/reports/placement.png: $(B)/5_place.odb flow/image.py
	$(RUN) 7_image_place klayout -zz -r flow/image.py \
	  -rd def_file=$(B)/5_place.def -rd out=$@ -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)"

$(B)/reports/congestion.png: $(B)/reports/congestion.rpt flow/image.py
	$(RUN) 7_image_congestion klayout -zz -r flow/image.py \
	  -rd def_file=$(B)/5_place.def -rd out=$@ -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" \
	  -rd congestion=$(B)/reports/congestion.csv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(B)/5_place.odb
	$(ODBPY) scripts/check_floorplan.py --db $(B)/5_place.odb --level $(LEVEL) \
	  --synth-stat $(B)/reports/synth_stat.txt

ci-checks: $(B)/4_gpl.odb
	$(RUN) ci_checks_func env CHECK_STAGE=4_gpl $(OPENROAD) flow/ci_checks.tcl
	$(RUN) ci_checks_shift env CHECK_STAGE=4_gpl SDC_FUNC=$(SDC_SHIFT) $(OPENROAD) flow/ci_checks.tcl
	@if grep -E '\[WARNING STA-[0-9]+\]' $(B)/logs/ci_checks_func.log $(B)/logs/ci_checks_shift.log; then \
	  echo "ci: the constraints name objects that do not exist"; exit 1; fi
	$(ODBPY) scripts/check_floorplan.py --db $(B)/ci_legalized.odb --level $(LEVEL) \
	  --synth-stat $(B)/reports/synth_stat.txt

ci-flow:
	$(MAKE) LEVEL=pbr_slice ci-checks

# The plan checker must fail on a copy with a moved macro and a moved pin.
FAULT_DB ?= $(B)/ci_legalized.odb

check-floorplan-fault:
	$(ODBPY) scripts/damage_floorplan.py $(FAULT_DB) $(B)/damaged.odb
	@if $(ODBPY) scripts/check_floorplan.py --db $(B)/damaged.odb --level $(LEVEL) \
	  --synth-stat $(B)/reports/synth_stat.txt > $(B)/reports/damaged_check.txt 2>&1; then \
	  echo "check_floorplan.py passed a damaged floorplan"; exit 1; fi
	@grep -q 'FAIL  pin sides' $(B)/reports/damaged_check.txt
	@grep -q 'FAIL  macro keep-outs' $(B)/reports/damaged_check.txt
	@echo "check_floorplan.py fails on the damaged copy, as it must"

# ----------------------------------------------------------------------------
# Models, tests and continuous integration
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

# Steady-state cases of the bench, each a run of 33,000 cycles or more, which
# the sign-off bench's 40-second budget cannot hold
STEADY_CASES ?= 1 2 3 4 5 6 7 8 9 10 11 12
STEADY_SEEDS ?= 1 2 3 4

# Cases that the completion path misses on every seed, none at present.
# Each of their runs must fail on its steady rule, so a case that comes to
# pass, or fails in another way, fails the target.
STEADY_MISSES :=

bench-steady:
	python3 scripts/bench_steady.py --design designs/pbr_top.json --work build/bench_steady \
	  --cases "$(STEADY_CASES)" --seeds "$(STEADY_SEEDS)" --listed-misses "$(STEADY_MISSES)" --jobs $(THREADS)

LEVELS := pbr_slice pbr_rebind pbr_top

ci:
	python3 -m pytest -q tests
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/ci/$$level || exit 1; \
	done
	$(MAKE) revb-source
	for level in pbr_slice pbr_top; do \
	  signoff run signoff/$${level}_revb.toml --only lock,design,bench,mutants,coverage \
	    --out build/ci/$$level-revb || exit 1; \
	done
	$(MAKE) ci-flow
	$(MAKE) LEVEL=pbr_slice check-floorplan-fault
	signoff run signoff/pbr_slice.toml --early build/pbr_slice/ci_legalized.odb
	$(MAKE) LEVEL=pbr_rebind synth
	signoff run signoff/pbr_rebind.toml --early build/pbr_rebind/1_synth.v
	$(MAKE) LEVEL=pbr_top synth
	signoff run signoff/pbr_top.toml --early build/pbr_top/1_synth.v -D views=build/none
	$(MAKE) bench-steady

# ----------------------------------------------------------------------------
# Decoder count study
# ----------------------------------------------------------------------------
# Each point synthesises the slice from a build copy of the package with
# another DECODERS_PER_PORT; the committed package is not touched.
DECODER_POINTS ?= 8 12 16 17 18 19 20 24 32

decoder-study:
	@mkdir -p build/decoder_study
	@for n in $(DECODER_POINTS); do \
	  dir=build/decoder_study/d$$n; mkdir -p $$dir/reports; \
	  sed -E "s/(DECODERS_PER_PORT *= *)[0-9]+;/\1$$n;/" rtl/pbr_pkg.sv > $$dir/pbr_pkg.sv; \
	  BUILD_DIR=$$dir RTL_FILES="$$dir/pbr_pkg.sv $(filter-out rtl/pbr_pkg.sv,$(RTL_FILES))" \
	    flow/run.sh synth_d$$n yosys -c flow/synth.tcl || exit 1; \
	  printf '%3d %s\n' $$n "$$(python3 flow/cell_report.py --count $$dir/reports/synth_stat.txt)"; \
	done | tee build/decoder_study/cells.txt

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# The partitions build side by side. Each later step starts as soon as what
# it reads is there, beside the rest:
#   - the partitions' sign-off runs and own checks, beside the top's build
#     (the top's sign-off reads their reports, and its power check their
#     runs);
#   - the slice's rev B ECO on its routed rev A database, beside the top's
#     build;
#   - the top's rev A sign-off, own and flat checks, beside the top's rev B
#     ECO, which reads the slice's rev B views and can write the slice's
#     rev B GDS again;
#   - the slice's rev B sign-off and own checks once the top's rev B ECO
#     has ended, so that the GDS that they judge is the one that the top's
#     rev B holds (R32: run beside the ECO, they judged a GDS that the ECO
#     then wrote again, and the top's levels check failed);
#   - the top's rev B sign-off and checks last, once the slice's rev B run
#     is written (its levels check reads it).
# The controller is the same in both revisions. Every sign-off run and own
# script runs even when an earlier one fails, and the target fails if any
# did. Each level runs at a thread count of its own, pinned, since results
# repeat only at one count; the ECO of a level runs at that level's count.
# SIGNOFF_ARGS goes to every sign-off run (--record on a release commit).
PARTITIONS       := pbr_slice pbr_rebind
THREADS_pbr_slice  := 8
THREADS_pbr_rebind := 6
THREADS_pbr_top    := 10
SIGNOFF_ARGS     ?=
STAMP             = echo "$(1): $$(( ($$(date +%s) - start) / 60 )) min" | tee -a build/signoff_time.txt

signoff:
	@mkdir -p build/revb; rm -f build/signoff_time.txt build/revb/.slice_layout.status; \
	start=$$(date +%s); status=0; top_b=0; \
	$(foreach level,$(PARTITIONS),$(MAKE) LEVEL=$(level) THREADS=$(THREADS_$(level)) gds abstract layout-image \
	  > build/$(level).make.log 2>&1 & ) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { echo "a partition build failed"; tail -n 20 build/*.make.log; exit 1; }; \
	$(call STAMP,partitions built); \
	( st=0; for level in $(PARTITIONS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out build/signoff/$$level || st=1; \
	    $(MAKE) LEVEL=$$level THREADS=4 own-checks || st=1; \
	  done; exit $$st ) > build/partitions.signoff.log 2>&1 & part=$$!; \
	( st=0; $(MAKE) LEVEL=pbr_slice THREADS=$(THREADS_pbr_slice) revb-layout > build/revb_slice.make.log 2>&1 || st=1; \
	  echo $$st > build/revb/.slice_layout.status; \
	  [ $$st -eq 0 ] || { tail -n 20 build/revb_slice.make.log; exit 1; }; \
	  $(call STAMP,slice rev B built) ) & slice_b=$$!; \
	$(MAKE) LEVEL=pbr_top THREADS=$(THREADS_pbr_top) gds layout-image > build/pbr_top.make.log 2>&1 || \
	  { tail -n 20 build/pbr_top.make.log; wait $$part $$slice_b; exit 1; }; \
	$(call STAMP,top built); \
	wait $$part || status=1; \
	( st=0; signoff run signoff/pbr_top.toml $(SIGNOFF_ARGS) --out build/signoff/pbr_top || st=1; \
	  $(MAKE) LEVEL=pbr_top THREADS=$(THREADS_pbr_top) own-checks || st=1; \
	  $(MAKE) LEVEL=pbr_top THREADS=$(THREADS_pbr_top) flat-checks || st=1; \
	  exit $$st ) > build/pbr_top.signoff.log 2>&1 & top_a=$$!; \
	while [ ! -f build/revb/.slice_layout.status ]; do sleep 30; done; \
	if [ "$$(cat build/revb/.slice_layout.status)" = 0 ]; then \
	  if $(MAKE) LEVEL=pbr_top THREADS=$(THREADS_pbr_top) revb-layout > build/revb.make.log 2>&1; then \
	    top_b=1; $(call STAMP,top rev B built); \
	  else tail -n 20 build/revb.make.log; status=1; fi; \
	else echo "the slice's rev B layout failed: no top rev B"; status=1; fi; \
	wait $$slice_b || status=1; \
	if [ "$$(cat build/revb/.slice_layout.status)" = 0 ]; then \
	  $(MAKE) LEVEL=pbr_slice THREADS=$(THREADS_pbr_slice) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" revb-checks \
	    > build/revb_slice.signoff.log 2>&1 || status=1; \
	  $(call STAMP,slice rev B checked); fi; \
	wait $$top_a || status=1; \
	cat build/partitions.signoff.log build/pbr_top.signoff.log build/revb_slice.signoff.log; \
	if [ $$top_b -eq 1 ]; then \
	  $(MAKE) LEVEL=pbr_top THREADS=$(THREADS_pbr_top) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" revb-checks || status=1; fi; \
	$(call STAMP,make signoff status $$status); \
	exit $$status

# Supply bumps of the top as sign-off power sources (committed, generated)
bumps:
	$(MAKE) LEVEL=pbr_top pdn
	$(ODBPY) scripts/bump_sources.py build/pbr_top/3_pdn.odb signoff/pbr_top.bumps.toml

# One OpenROAD script in the level's settings, for trials
tcl:
	$(OPENROAD) $(SCRIPT)

clean-level:
	rm -rf $(B)

FORCE:

# ----------------------------------------------------------------------------
# Rev B, layer comparison and hand-off views
# ----------------------------------------------------------------------------
include flow/revb.mk
include flow/revb_layout.mk
include flow/xor.mk
include flow/handoff.mk
