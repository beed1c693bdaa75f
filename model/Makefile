# ============================================================================
# Makefile : Murphi models of the rebind protocol and pipelines
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300

RUMUR_FLAGS = --quiet --threads $(THREADS) --deadlock-detection off
CFLAGS      = -O2 -mcx16

# Configurations: name, model, constant overrides
PASS_RUNS  = protocol pipeline pipeline_live
FAULT_RUNS = protocol_f1 protocol_f2 protocol_f3 protocol_f4 protocol_f5 \
             pipeline_f1 pipeline_f2 pipeline_f3 pipeline_f4 pipeline_f5 \
             pipeline_f6

protocol_model      = rebind_protocol.m
protocol_edit       =
pipeline_model      = pipeline.m
pipeline_edit       = -e 's/^  LIVE_CHECK: *1;/  LIVE_CHECK: 0;/'
pipeline_live_model = pipeline.m
pipeline_live_edit  = -e 's/^  QUEUE: *5;/  QUEUE:      3;/' \
                      -e 's/^  OTHER_ENTRIES: *4;/  OTHER_ENTRIES: 3;/'

define protocol_fault
protocol_f$(1)_model = rebind_protocol.m
protocol_f$(1)_edit  = -e 's/^  FAULT: *0;/  FAULT: $(1);/'
endef
define pipeline_fault
pipeline_f$(1)_model = pipeline.m
pipeline_f$(1)_edit  = $(pipeline_edit) -e 's/^  FAULT: *0;/  FAULT: $(1);/'
endef
$(foreach f,1 2 3 4 5,$(eval $(call protocol_fault,$(f))))
$(foreach f,1 2 3 4 5 6,$(eval $(call pipeline_fault,$(f))))

.PHONY: all faults clean
.SECONDEXPANSION:
.SECONDARY:

# Every model must pass within the time limit
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS_RUNS)))

# Every broken rule must give a counterexample within the time limit
faults: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAULT_RUNS)))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$($$*_model) | $(BUILD)
	sed -e '' $($*_edit) $< > $@

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@.c
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; exit 1)
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -E 'failed|violated|read of undefined' $(BUILD)/$*.log | head -1
	touch $@

clean:
	rm -rf $(BUILD)
