# ============================================================================
# revb.mk : rev B sources patched on a copy, and their synthesis
# ============================================================================

REVB_DIR     := build/revb
REVB_SRC     := $(REVB_DIR)/src
REVB_TREES   := rtl tb sim tests/cases designs
REVB_PATCHES := $(wildcard eco/revb/*.patch)
REVB_LEVELS  := pbr_slice pbr_top

.PHONY: revb-source revb-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The stamp keeps each file's name beside its hash, so an added or removed
# source also makes a fresh copy.
$(REVB_DIR)/.source.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(REVB_TREES) -type f | sort) $(REVB_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_SRC)/.patched: $(REVB_DIR)/.source.sha
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)/tests
	cp -r rtl tb sim designs $(REVB_SRC)/
	cp -r tests/cases $(REVB_SRC)/tests/
	patch -d $(REVB_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/revb/rtl.patch
	if [ -f eco/revb/bench.patch ]; then \
	  patch -d $(REVB_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/revb/bench.patch; fi
	touch $@

revb-source: $(REVB_SRC)/.patched

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The level's own synthesis stage and settings, on the patched copy
revb-synth: revb-source
	@if [ -z "$(filter $(LEVEL),$(REVB_LEVELS))" ]; then echo "revb-synth: LEVEL is one of $(REVB_LEVELS)"; exit 1; fi
	$(MAKE) LEVEL=$(LEVEL) B=$(REVB_DIR)/$(LEVEL) RTL_FILES="$(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))" synth
