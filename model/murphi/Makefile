# Murphi models of the volume cache protocol, checked with rumur

RUMUR ?= rumur
THREADS ?= 4
TIME_LIMIT ?= 300
SOURCE ?= .
BUILD ?= $(abspath ../../build/murphi)
MODELS := fill_protocol loop_pipeline loop_pipeline_wide

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(SOURCE)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

# The wide run of the loop model has one more slot and brick and no liveness pass.
$(BUILD)/loop_pipeline_wide.m: $(SOURCE)/loop_pipeline.m | $(BUILD)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 3;/' -e 's/^  BRICKS: 3;/  BRICKS: 4;/' \
	    -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/' $< > $@
	grep -q '^  SLOTS: 3;' $@ && grep -q '^  BRICKS: 4;' $@ && grep -q '^  CHECK_LIVENESS: false;' $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the target as an error does.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "^\s*[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.log
	touch $@

clean:
	rm -f $(BUILD)/loop_pipeline_wide.m $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
