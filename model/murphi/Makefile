# =============================================================================
# Makefile    protocol model checks
# =============================================================================

BUILD   ?= $(abspath ../../build/model)
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread

MODELS  := asr_messages asr_pipeline

# The message model must never stop short of quiescence, so any state without
# a successor is a deadlock. The cycle model always has a next cycle, so a
# cycle that changes nothing is one.
asr_messages_FLAGS := --deadlock-detection stuck
asr_pipeline_FLAGS := --deadlock-detection stuttering --pack-state off

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A run that hits the time limit fails like a run that finds an error.
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.out 2>&1 || { tail -n 60 $(BUILD)/$*.out; exit 1; }
	grep -q "No error found" $(BUILD)/$*.out
	mv $(BUILD)/$*.out $@
	@echo "$*: $$(grep -h 'states, ' $@ | tr -s ' \t' ' ')"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) \
	      $(MODELS:%=$(BUILD)/%.out) $(MODELS:%=$(BUILD)/%.log)
