# ============================================================================
# handoff.mk : views of every level for chip integration
# ============================================================================

# Included from the Makefile. MANIFEST.txt is written last, so a revision's
# folder without one is incomplete.

HANDOFF_REVISIONS := revA revB
REVISION        ?= revA
# Build folder of each revision
BUILD_ROOT_revA := build
BUILD_ROOT_revB := build/revb
BUILD_ROOT      ?= $(BUILD_ROOT_$(REVISION))
HANDOFF_ROOT    ?= build/handoff
HANDOFF_DIR      = $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_WORK     = $(HANDOFF_ROOT)/work/$(REVISION)

HANDOFF_PARTITIONS := pbr_slice pbr_rebind
HANDOFF_TOP        := pbr_top
HANDOFF_LEVELS     := $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_CORNERS    := slow typical fast
HANDOFF_OPENROAD   ?= $(OPENROAD)
HANDOFF_MAKE       := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-revision handoff-check handoff-views

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# Entries are LEVEL:HANDOFF_NAME:BUILD_NAME. ASAP7 has one set of extraction
# rules, and final.tcl writes the slow and fast SPEF as copies of
# final.spef, which serves the typical corner.
handoff_built    = $(1):$(1).gds:final.gds $(1):$(1).v:final.v \
                   $(foreach corner,slow fast,$(1):$(1)_$(corner).spef:final_$(corner).spef) \
                   $(1):$(1)_typical.spef:final.spef
# Abstract views of the partitions
handoff_abstract = $(1):$(1).lef:$(1).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(1):$(1)_$(corner).lib:$(1)_$(corner).lib)

HANDOFF_COPIES   = $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_built,$(level)) $(call handoff_abstract,$(level))) \
                   $(call handoff_built,$(HANDOFF_TOP))
HANDOFF_VIEWS    = $(HANDOFF_TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No build file is a prerequisite here. A stage stamp reruns its stage when
# an input has changed since the build, and at the top FORCE rules bring the
# partitions' views and GDS up to date, so the files are only looked at.
# A file older than its level's final database is stale. A stamp without a
# file's hash means the level was finished with another copy of that file.
handoff-check:
	@set -uo pipefail; status=0; \
	fail() { echo "handoff: $$*"; status=1; }; \
	stamped() { local hash; hash=$$(sha256sum < "$$1" | cut -c1-64) && [ -n "$$hash" ] && grep -qx "$$hash" "$$2"; }; \
	[ -n "$(REVISION)" ] && [ -n "$(BUILD_ROOT)" ] && [ -n "$(HANDOFF_ROOT)" ] || \
	  { echo "handoff: no build folder is set for revision '$(REVISION)'"; exit 1; }; \
	for tool in sha256sum stat find; do \
	  command -v $$tool > /dev/null || fail "$$tool is not installed"; \
	done; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(BUILD_ROOT)/$(level)/final.odb $(BUILD_ROOT)/$(level)/.final.sha \
	            constraints/$(level).func.sdc constraints/$(level).shift.sdc) $(BUILD_ROOT)/$(HANDOFF_TOP)/.gds.sha; do \
	  [ -f $$file ] || fail "$$file is missing"; \
	done; \
	for entry in $(HANDOFF_COPIES); do \
	  IFS=: read -r level name file <<< "$$entry"; \
	  source=$(BUILD_ROOT)/$$level/$$file; \
	  if [ ! -f $$source ]; then \
	    fail "$$source is missing"; \
	  elif [ $$source -ot $(BUILD_ROOT)/$$level/final.odb ]; then \
	    fail "$$source is older than $(BUILD_ROOT)/$$level/final.odb"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	  for level in $(HANDOFF_LEVELS); do \
	    stamped constraints/$$level.func.sdc $(BUILD_ROOT)/$$level/.final.sha || \
	      fail "constraints/$$level.func.sdc is not the one that $$level was finished with"; \
	  done; \
	  for level in $(HANDOFF_PARTITIONS); do \
	    stamped $(BUILD_ROOT)/$$level/$${level}_slow.lib $(BUILD_ROOT)/$(HANDOFF_TOP)/.final.sha || \
	      fail "$(HANDOFF_TOP) was finished on another $${level}_slow.lib"; \
	    stamped $(BUILD_ROOT)/$$level/final.gds $(BUILD_ROOT)/$(HANDOFF_TOP)/.gds.sha || \
	      fail "$(HANDOFF_TOP)'s GDS was merged with another $$level GDS"; \
	  done; \
	fi; \
	[ $$status -eq 0 ] || { echo "handoff: nothing written for $(REVISION)"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off of every level
# ----------------------------------------------------------------------------
# Both revisions are written, each checked on its own; one that fails its
# check leaves the other's views in place and fails the target.
handoff:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(HANDOFF_MAKE) REVISION=$$revision handoff-revision || status=1; \
	done; exit $$status

handoff-revision: handoff-check
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)

	@set -e; for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/$$level/; \
	done
	@set -e; for entry in $(HANDOFF_COPIES); do \
	  IFS=: read -r level name file <<< "$$entry"; \
	  cp $(BUILD_ROOT)/$$level/$$file $(HANDOFF_DIR)/$$level/$$name; \
	done

	@$(HANDOFF_MAKE) LEVEL=$(HANDOFF_TOP) handoff-views
	@set -e; for name in $(HANDOFF_VIEWS); do \
	  [ -f $(HANDOFF_WORK)/$(HANDOFF_TOP)/$$name ] || \
	    { echo "handoff: the view sessions wrote no $$name, see $(HANDOFF_WORK)/$(HANDOFF_TOP)/logs"; exit 1; }; \
	  cp $(HANDOFF_WORK)/$(HANDOFF_TOP)/$$name $(HANDOFF_DIR)/$(HANDOFF_TOP)/; \
	done

	@set -eo pipefail; cd $(HANDOFF_DIR); \
	files=$$(find . -type f | sed 's|^\./||' | sort); \
	[ -n "$$files" ]; \
	{ printf '%-64s  %10s  %s\n' sha256 bytes file; \
	  for file in $$files; do \
	    hash=$$(sha256sum $$file); \
	    size=$$(stat -c %s $$file); \
	    printf '%s  %10d  %s\n' $${hash%% *} $$size $$file; \
	  done; } > MANIFEST.txt.part; \
	mv MANIFEST.txt.part MANIFEST.txt
	@echo "handoff: $(REVISION) from $(BUILD_ROOT), in $(HANDOFF_DIR)"
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# LEF and Liberty of LEVEL from its final database
# ----------------------------------------------------------------------------
# One corner a session, as for the partitions' views. abstract.tcl reads and
# writes the folder that BUILD_DIR names, so the sessions get a work folder
# with links to the level's database and parasitics, and nothing is written
# into the build.
handoff-views:
	@mkdir -p $(HANDOFF_WORK)/$(LEVEL)
	@ln -sfn $(abspath $(BUILD_ROOT)/$(LEVEL)/final.odb) $(HANDOFF_WORK)/$(LEVEL)/final.odb
	@ln -sfn $(abspath $(BUILD_ROOT)/$(LEVEL)/final.spef) $(HANDOFF_WORK)/$(LEVEL)/final.spef
	@set -e; for corner in $(HANDOFF_CORNERS); do \
	  env BUILD_DIR=$(HANDOFF_WORK)/$(LEVEL) VIEW_CORNER=$$corner \
	    BLOCK_LIBS="$(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/$(block)_slow.lib)" \
	    $(RUN) handoff_views_$$corner $(HANDOFF_OPENROAD) flow/handoff_views.tcl; \
	done
