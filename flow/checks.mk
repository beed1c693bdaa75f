# ============================================================================
# checks.mk : own sign-off checks on the final views of each level
# ============================================================================

# Included from the Makefile after the level's settings, whose BLOCKS name
# the sessions. CHECK_ROOT holds LEVEL/final.{odb,v} and
# final_{slow,fast}.spef for every level.

CHECK_ROOT   ?= build
CHECK_DIR    := $(CHECK_ROOT)/$(LEVEL)/checks
FINAL_DB     := $(CHECK_ROOT)/$(LEVEL)/final.odb
CHECK_ODBPY  := openroad -python -no_init -no_splash -exit
STA          := sta -no_init -exit
CHECK_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# Before the clock tree is built, IDEAL_CLOCKS = 1 keeps the clocks ideal.
IDEAL_CLOCKS ?= 0
# A constraint file read after the others, for the fault run only
FAULT_SDC    ?=

# A level without partitions of its own is a partition, and its clock tree
# is held to the partition's limits.
IS_PARTITION := $(if $(BLOCKS),0,1)
# Every session reads all the SRAM views that any level needs, and the
# partitions' Liberty views come from the flow's own folders.
CHECK_MACRO_LIBS := $(sort $(MACRO_LIBS) $(INNER_LIBS))

.PHONY: scan-shift partition-latency flat-timing flat-timing-fault clock-tree check-spares check-spares-fault check-physical four-state ir-partitions \
        own-checks flat-checks timing-sessions clock-sessions

# ----------------------------------------------------------------------------
# Scan shift and physical checks of one level
# ----------------------------------------------------------------------------
scan-shift:
	@python3 scripts/scan_shift.py --level $(LEVEL) --final $(CHECK_ROOT) --work $(CHECK_DIR)/scan_shift \
	  --threads $(THREADS)

# An ECO's list of the spares it connected, which count as logic
SPARES_USED ?=

check-spares:
	@$(CHECK_ODBPY) scripts/check_spares.py --db $(FINAL_DB) --level $(LEVEL) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  2>&1 | grep -v 'memory leak'; \
	  exit $${PIPESTATUS[0]}

# With one used spare left off the list, the spare check must fail on its
# connected inputs.
check-spares-fault:
	@test -f "$(SPARES_USED)" || { echo "FAIL  check-spares-fault: no list of used spares"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@grep -v '^#' $(SPARES_USED) | sed '$$d' > $(CHECK_DIR)/spares_used_short.txt
	@echo "left off: $$(grep -v '^#' $(SPARES_USED) | tail -n 1)"
	@if $(CHECK_ODBPY) scripts/check_spares.py --db $(FINAL_DB) --level $(LEVEL) --used $(CHECK_DIR)/spares_used_short.txt \
	    2>&1 | grep -v 'memory leak' | grep -E '^FAIL'; then \
	  echo "PASS  check-spares-fault: the spare check fails with a used spare left off the list"; \
	else \
	  echo "FAIL  check-spares-fault: the spare check passed with a used spare left off the list"; exit 1; \
	fi

check-physical:
	@$(CHECK_ODBPY) scripts/check_physical.py --db $(FINAL_DB) --level $(LEVEL) 2>&1 | grep -v 'memory leak'; \
	  exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Timing and clock sessions
# ----------------------------------------------------------------------------
# A timing session is named LEVELS.MODE.CORNER and a clock session
# LEVELS.CORNER (functional mode): "flat" links the level with its
# partitions, the level's own name uses the partitions' Liberty views, and a
# partition's name times that partition alone. Sessions run side by side and
# each leaves a verdict file, so one failure does not hide the others.
CORNERS          := slow fast
MODES            := func shift
TIMING_SESSIONS  := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(if $(BLOCKS),flat.$(mode).$(corner)) \
                    $(foreach level,$(LEVEL) $(BLOCKS),$(level).$(mode).$(corner))))
CLOCK_SESSIONS   := $(foreach corner,$(CORNERS),$(if $(BLOCKS),flat,$(LEVEL)).$(corner))

session_words     = $(subst ., ,$(1))
session_name      = $(firstword $(call session_words,$(1)))
session_corner    = $(lastword $(call session_words,$(1)))
session_mode      = $(if $(word 3,$(call session_words,$(1))),$(word 2,$(call session_words,$(1))),func)
session_levels    = $(if $(filter flat,$(1)),$(LEVEL) $(BLOCKS),$(1))
session_views     = $(if $(filter $(LEVEL),$(1)),$(foreach block,$(BLOCKS),$(CHECK_ROOT)/$(block)/$(block)_$(2).lib))
session_partition = $(if $(filter $(BLOCKS),$(1)),1,$(if $(filter $(LEVEL),$(1)),$(IS_PARTITION),0))

define sta_session
	@mkdir -p $(@D)
	@env CORNER=$(call session_corner,$*) MODE=$(call session_mode,$*) \
	  LEVELS="$(call session_levels,$(call session_name,$*))" \
	  VIEW_LIBS="$(call session_views,$(call session_name,$*),$(call session_corner,$*))" \
	  PARTITION=$(call session_partition,$(call session_name,$*)) MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
	  FINAL=$(CHECK_ROOT) REPORTS=$(@D) IDEAL_CLOCKS=$(IDEAL_CLOCKS) FAULT_SDC=$(FAULT_SDC) \
	  $(STA) $(1) > $@.log 2>&1; \
	  grep -E '^(PASS|FAIL|      )' $@.log > $@ || true; \
	  grep -qE '^(PASS|FAIL)  ' $@ || echo "FAIL  $*: no verdict, see $@.log" >> $@
endef

$(CHECK_DIR)/timing/%.verdict: FORCE
	$(call sta_session,scripts/flat_timing.tcl)

$(CHECK_DIR)/clock/%.verdict: FORCE
	$(call sta_session,scripts/clock_tree.tcl)

timing-sessions: $(foreach session,$(TIMING_SESSIONS),$(CHECK_DIR)/timing/$(session).verdict)
clock-sessions:  $(foreach session,$(CLOCK_SESSIONS),$(CHECK_DIR)/clock/$(session).verdict)

# Verdicts in session order; the target fails on any FAIL line.
define verdicts
	@rm -f $(foreach session,$(2),$(CHECK_DIR)/$(1)/$(session).verdict)
	@start=$$(date +%s); $(CHECK_MAKE) -j$(THREADS) $(1)-sessions; \
	  cat $(foreach session,$(2),$(CHECK_DIR)/$(1)/$(session).verdict); \
	  echo "      $(1) sessions: $$(( $$(date +%s) - start )) s, logs in $(CHECK_DIR)/$(1)"; \
	  ! grep -q '^FAIL' $(foreach session,$(2),$(CHECK_DIR)/$(1)/$(session).verdict)
endef

flat-timing:
	$(call verdicts,timing,$(TIMING_SESSIONS))

# The flat session in shift mode at the slow corner must fail on a planted
# hold miss: 300 ps of hold uncertainty on clk, more than any path's slack.
flat-timing-fault:
	@mkdir -p $(CHECK_DIR)/timing-fault
	@echo 'set_clock_uncertainty -hold 300 [get_clocks clk]' > $(CHECK_DIR)/timing-fault/fault.sdc
	@if $(CHECK_MAKE) CHECK_DIR=$(CHECK_DIR)/timing-fault FAULT_SDC=$(CHECK_DIR)/timing-fault/fault.sdc \
	  $(CHECK_DIR)/timing-fault/timing/$(if $(BLOCKS),flat,$(LEVEL)).shift.slow.verdict; then :; fi; \
	  cat $(CHECK_DIR)/timing-fault/timing/*.verdict; \
	  if grep -q '^FAIL .*hold WNS -' $(CHECK_DIR)/timing-fault/timing/*.verdict; then \
	    echo "flat timing fails on the planted hold miss, as it must"; \
	  else echo "FAIL  flat timing passed a planted hold miss"; exit 1; fi

clock-tree:
	$(call verdicts,clock,$(CLOCK_SESSIONS))

# A partition's mean clock latency to its flops, for the top's trunk
partition-latency:
	$(OPENROAD) scripts/partition_latency.tcl

# ----------------------------------------------------------------------------
# IR drop of a level with partitions, their current over their supply pins
# ----------------------------------------------------------------------------
# Stands in for sign-off's ir check at the top (signoff/pending): the
# instance powers come from the level's sign-off power run, each partition's
# from its own run, and the bumps from the level's configuration. The
# supply is the typical corner's, as in sign-off's power run.
IR_SIGNOFF_DIR ?= build/signoff
IR_VOLTS       := 0.7

ir-partitions:
	@mkdir -p $(CHECK_DIR)/ir
	@env IR_DB=$(FINAL_DB) IR_POWER=$(IR_SIGNOFF_DIR)/$(LEVEL)/power/instances.tsv \
	  IR_BLOCKS="$(foreach b,$(BLOCKS),$(b):$(IR_SIGNOFF_DIR)/$(b)/report.json)" \
	  IR_SOURCES=signoff/$(LEVEL).bumps.toml IR_VOLTS=$(IR_VOLTS) IR_OUT=$(CHECK_DIR)/ir \
	  IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct *= *//p' signoff/$(LEVEL).limits.toml) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/ir_partitions.tcl \
	  > $(CHECK_DIR)/ir/ir_partitions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/ir/ir_partitions.log || echo "FAIL  ir with partitions spread: no verdict, see $(CHECK_DIR)/ir/ir_partitions.log"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Four-state run of the top RTL
# ----------------------------------------------------------------------------
FOUR_STATE_RTL ?= rtl

four-state:
	@scripts/four_state.sh $(CHECK_DIR)/four_state $(FOUR_STATE_RTL)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every check of a group runs, and the group fails if any did.
own-checks:
	@status=0; \
	for check in scan-shift check-spares check-physical; do \
	  $(CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

flat-checks:
	@status=0; \
	for check in flat-timing flat-timing-fault clock-tree four-state ir-partitions; do \
	  $(CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status
