# Murphi models of the volume cache protocol, checked with rumur

RUMUR ?= rumur
THREADS ?= 4
TIME_LIMIT ?= 300
SOURCE ?= .
BUILD ?= $(abspath ../../build/murphi)
MODELS := fill_protocol loop_pipeline loop_pipeline_wide

.PHONY: all counterexamples clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass) counterexamples

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(SOURCE)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

# The wide run of the loop model has one more slot, two more bricks and no liveness pass.
# With five bricks the other ray can keep missing bricks that the holder does not need.
$(BUILD)/loop_pipeline_wide.m: $(SOURCE)/loop_pipeline.m | $(BUILD)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 3;/' -e 's/^  BRICKS: 3;/  BRICKS: 5;/' \
	    -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/' $< > $@
	grep -q '^  SLOTS: 3;' $@ && grep -q '^  BRICKS: 5;' $@ && grep -q '^  CHECK_LIVENESS: false;' $@

# The wide run with the old request handshake, which was busy in the cycle after each
# request and while an address waited on AR, must fail the holder's miss bound.
$(BUILD)/loop_pipeline_busy.m: $(BUILD)/loop_pipeline_wide.m
	sed -e 's/^  return bursts_queued(l) < BURST_QUEUE;/  return l.addresses_taken = l.fills_outstanding \& bursts_queued(l) < BURST_QUEUE;/' $< > $@
	grep -q '^  return l.addresses_taken = l.fills_outstanding & bursts_queued(l) < BURST_QUEUE;' $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the target as an error does.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "^\s*[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.log
	touch $@

# Only the expected error passes, so a clean run, a time-out or another error fails.
counterexamples: $(BUILD)/loop_pipeline_busy.fail

$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -A2 "error trace for the error" $(BUILD)/$*.log | grep -q "token holder keeps missing"
	grep -q "1 error(s) found" $(BUILD)/$*.log
	grep -E "^\s*[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.log
	touch $@

clean:
	rm -f $(BUILD)/loop_pipeline_wide.m $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
	rm -f $(BUILD)/loop_pipeline_busy.m $(BUILD)/loop_pipeline_busy.c $(BUILD)/loop_pipeline_busy.verifier $(BUILD)/loop_pipeline_busy.log $(BUILD)/loop_pipeline_busy.fail
