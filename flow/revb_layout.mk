# ============================================================================
# revb_layout.mk : rev B layout from rev A's routed databases
# ============================================================================

# Included from the Makefile. Rev B changes the slice and the top; the
# controller's rev B is rev A's, so build/revb/pbr_rebind links to it.
RB             := build/revb/$(LEVEL)
RB_BLOCK_LEFS  := $(foreach b,$(BLOCKS),build/revb/$(b)/$(b).lef)
RB_BLOCK_LIBS  := $(foreach b,$(BLOCKS),build/revb/$(b)/$(b)_slow.lib)
RB_BLOCK_GDS   := $(foreach b,$(BLOCKS),build/revb/$(b)/final.gds)
RB_ENV         := env BUILD_DIR=$(RB) BLOCK_LIBS="$(RB_BLOCK_LIBS)" BLOCK_LEFS="$(RB_BLOCK_LEFS)"
RB_SIGNOFF     := build/signoff-revb

.PHONY: revb-layout revb-abstract revb-controller revb-checks

revb-controller:
	@mkdir -p build/revb $(RB_SIGNOFF)
	@ln -sfn ../pbr_rebind build/revb/pbr_rebind
	@ln -sfn ../signoff/pbr_rebind $(RB_SIGNOFF)/pbr_rebind

# ----------------------------------------------------------------------------
# ECO, views and GDS
# ----------------------------------------------------------------------------
# The ECO connects rev A's spares, routes the new nets and the branches to
# nets that gain loads from M2 up, on clones of the touched cells whose
# pins are shrunk so that no V1 enclosure reaches past a real pin, splices
# the branches in, and compares every instance and the V0 and M1 shapes
# with rev A's.
$(RB)/eco.odb: $(B)/final.odb eco/revb/$(LEVEL).toml flow/spare_eco.py flow/revb_droute.tcl $(RB_BLOCK_LIBS)
	@mkdir -p $(RB)
	$(RB_ENV) $(RUN) 13_1_revb_connect $(ODBPY) flow/spare_eco.py apply --db $(B)/final.odb \
	  --patch eco/revb/$(LEVEL).toml --work $(RB) --route-later
	$(RB_ENV) $(RUN) 13_1_revb_access $(ODBPY) flow/spare_eco.py access --work $(RB)
	rm -f $(RB)/rerouted_nets.txt $(RB)/eco_retry.odb $(RB)/eco_routed.odb
	touch $(RB)/rerouted_nets.txt
	@input=eco_access.odb; for attempt in 1 2 3; do \
	  status=0; \
	  $(RB_ENV) ECO_ROUTE_INPUT=$$input ECO_ROUTE_ATTEMPT=$$attempt \
	    $(RUN) 13_2_revb_droute_$$attempt $(OPENROAD) flow/revb_droute.tcl || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	  input=eco_retry.odb; \
	done; test -f $(RB)/eco_routed.odb
	$(RB_ENV) $(RUN) 13_3_revb_splice $(ODBPY) flow/spare_eco.py splice --reference $(B)/final.odb \
	  --routed $(RB)/eco_routed.odb --taps $(RB)/taps.json --proxies $(RB)/proxies.json --out $(RB)/eco_spliced.odb
	$(RB_ENV) $(RUN) 13_4_revb_compare $(ODBPY) flow/spare_eco.py finish --reference $(B)/final.odb \
	  --routed $(RB)/eco_spliced.odb --touched $(RB)/touched_nets.txt --rerouted $(RB)/rerouted_nets.txt
	@grep -E '^(PASS|FAIL)  below V1|^below V1' $(RB)/logs/13_4_revb_compare.log
	mv $(RB)/eco_spliced.odb $@

# The splice must fail where a bridge ends at its tap pin's centre and
# misses the branch's wire (R19's first splice: five opens at sign-off).
.PHONY: revb-splice-fault
revb-splice-fault:
	-$(RB_ENV) $(RUN) 13_6_revb_splice_fault $(ODBPY) flow/spare_eco.py splice --reference $(B)/final.odb \
	  --routed $(RB)/eco_routed.odb --taps $(RB)/taps.json --proxies $(RB)/proxies.json \
	  --out $(RB)/splice_fault.odb --fault-short-bridge > /dev/null
	@grep -q "^FAIL  splice: .*the bridge does not meet" $(RB)/logs/13_6_revb_splice_fault.log
	@grep -c "^FAIL  splice:" $(RB)/logs/13_6_revb_splice_fault.log
	@echo "the splice fails on bridges that end at the pin's centre, as it must"

# The comparison must fail on the connected database, whose new nets have
# no wires yet.
.PHONY: revb-compare-fault
revb-compare-fault:
	-$(RB_ENV) $(RUN) 13_5_revb_compare_fault $(ODBPY) flow/spare_eco.py finish --reference $(B)/final.odb \
	  --routed $(RB)/eco_connected.odb --touched $(RB)/touched_nets.txt > /dev/null
	@grep -q '^FAIL  below V1: .*touched nets without wires' $(RB)/logs/13_5_revb_compare_fault.log
	@grep '^wires' $(RB)/logs/13_5_revb_compare_fault.log
	@echo "the comparison fails on the connected database, as it must"

# Each of the two stages records the hashes of the constraints and views
# that it was made with, as rev A's stamps do, for the hand-off's check.
$(RB)/final.odb: $(RB)/eco.odb flow/revb_final.tcl
	$(RB_ENV) STAGE=final $(RUN) 14_revb_final $(OPENROAD) flow/revb_final.tcl
	sha256sum $(SDC_FUNC) $(RB_BLOCK_LIBS) | cut -c1-64 > $(RB)/.final.sha

$(RB)/final.gds: $(RB)/final.odb $(RB_BLOCK_GDS)
	$(RB_ENV) $(RUN) 15_revb_gds env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -r flow/gds.py \
	  -rd def_file=$(RB)/final.def -rd out=$@ -rd design=$(LEVEL) -rd lyt=$(LYT_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(RB_BLOCK_LEFS)" \
	  -rd gds_files="$(SC_GDS) $(RB_BLOCK_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd blocks="$(BLOCKS)"
	$(if $(BLOCKS),sha256sum $(RB_BLOCK_GDS),true) | cut -c1-64 > $(RB)/.gds.sha

$(RB)/$(LEVEL).lef: $(RB)/final.odb flow/abstract.tcl flow/view_limits.py $(SDC_FUNC)
	$(RB_ENV) $(RUN) 16_revb_abstract_slow env VIEW_CORNER=slow $(OPENROAD) flow/abstract.tcl
	$(RB_ENV) $(RUN) 16_revb_abstract_fast env VIEW_CORNER=fast $(OPENROAD) flow/abstract.tcl
	$(RB_ENV) $(RUN) 16_revb_abstract_typical env VIEW_CORNER=typical $(OPENROAD) flow/abstract.tcl

build/revb/pbr_slice/pbr_slice_slow.lib build/revb/pbr_slice/final.gds: revb-slice-views
build/revb/pbr_rebind/pbr_rebind_slow.lib build/revb/pbr_rebind/final.gds: revb-controller

.PHONY: revb-slice-views
revb-slice-views:
	@if [ "$(LEVEL)" != pbr_slice ]; then \
	  $(MAKE) --no-print-directory LEVEL=pbr_slice THREADS=$(THREADS_pbr_slice) revb-layout; fi

revb-layout: revb-source $(RB)/final.gds $(if $(BLOCKS),,$(RB)/$(LEVEL).lef)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) revb-synth

# ----------------------------------------------------------------------------
# Sign-off and own checks of rev B
# ----------------------------------------------------------------------------
revb-checks: revb-controller
	@status=0; \
	signoff run signoff/$(LEVEL)_revb.toml $(SIGNOFF_ARGS) --out $(RB_SIGNOFF)/$(LEVEL) || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) CHECK_ROOT=build/revb SPARES_USED=$(RB)/spares_used.txt \
	  own-checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) CHECK_ROOT=build/revb SPARES_USED=$(RB)/spares_used.txt \
	  check-spares-fault || status=1; \
	if [ -n "$(BLOCKS)" ]; then \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) CHECK_ROOT=build/revb IR_SIGNOFF_DIR=$(RB_SIGNOFF) \
	    FOUR_STATE_RTL=build/revb/src/rtl flat-checks || status=1; \
	fi; \
	for level in $(LEVEL) $(BLOCKS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level B=build/revb/$$level REFERENCE_GDS=build/$$level/final.gds \
	    CANDIDATE_GDS=build/revb/$$level/final.gds layer-xor || status=1; \
	done; \
	exit $$status
