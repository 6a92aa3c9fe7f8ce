BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS_MODEL = -std=c11 -O2 -mcx16

MODELS = filter_output input_bank mailbox pipeline_ports pipeline_tables
FAULTS = filter_output.FAULT_COMMIT_AT_DECISION \
         filter_output.FAULT_SWAP_DURING_READ \
         input_bank.FAULT_SWAP_WHILE_PINNED \
         mailbox.FAULT_NO_RESYNC \
         pipeline_ports.FAULT_NO_BYPASS \
         pipeline_ports.FAULT_ORDER_COMMITS \
         pipeline_tables.FAULT_CAM_WRITE_NO_WAIT

.PHONY: all model-faults clean
.SECONDEXPANSION:
.SECONDARY:

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

model-faults: $(addprefix $(BUILD)/,$(addsuffix .caught,$(FAULTS)))

# SOURCES
# Every model source is copied into the build directory. The two pipeline
# configurations and every fault are made by setting one constant, and the
# copy fails when the constant is not found.

define set_constant
	grep -q '^  $(2) : [a-z]*;' $(1)
	sed -i 's/^  $(2) : [a-z]*;/  $(2) : $(3);/' $(1)
endef

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_ports.m: filter_pipeline.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,WITH_SCANNER,false)
	$(call set_constant,$@,WITH_MAILBOX,false)

$(BUILD)/pipeline_tables.m: filter_pipeline.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,WITH_PORT1,false)

$(BUILD)/%.m: $(BUILD)/$$(basename $$*).m
	cp $< $@
	$(call set_constant,$@,$(patsubst .%,%,$(suffix $*)),true)

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $(if $(findstring pipeline,$*),--pack-state off) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# RUNS

$(BUILD)/%.pass: $(BUILD)/%.verifier
	/usr/bin/time -f "$* %e s" -o $(BUILD)/$*.time $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$* /'
	touch $@

# A fault run passes only when the verifier reports a property failure. One
# thread keeps the search breadth first, so the trace is a shortest one.
$(BUILD)/%.caught: THREADS = 1

$(BUILD)/%.caught: $(BUILD)/%.verifier
	! $< > $(BUILD)/$*.log 2>&1
	grep -q "error trace for the error" $(BUILD)/$*.log
	grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$* /'
	echo "$* trace of $$(grep -c 'fired\.$$' $(BUILD)/$*.log) rules including the start state"
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
