# ============================================================================
# xor.mk : layer XOR of a level's GDS against its reference
# ============================================================================

# The scripts import klayout.db, which the EDA Python carries.
PYTHON        ?= $(or $(PYTHON_EXE),python3)
REFERENCE_GDS ?=
CANDIDATE_GDS ?= $(B)/final.gds
XOR_FAULT_GDS ?= $(B)/final.gds

.PHONY: layer-xor layer-xor-fault

# Devices, M1 and V0 must match the reference, layers from V1 up may differ.
layer-xor:
	@test -n "$(REFERENCE_GDS)" || { echo "layer-xor: give REFERENCE_GDS, the GDS of the earlier revision"; exit 1; }
	$(PYTHON) scripts/layer_xor.py --reference $(REFERENCE_GDS) --candidate $(CANDIDATE_GDS) --top $(LEVEL) \
	  --out $(B)/reports/layer_xor.txt

# The layer XOR must fail on a copy with one cell moved by a site.
layer-xor-fault:
	$(PYTHON) scripts/layer_xor_fault.py --gds $(XOR_FAULT_GDS) --damaged $(B)/xor_damaged.gds --top $(LEVEL) \
	  --out $(B)/reports/layer_xor_fault.txt
