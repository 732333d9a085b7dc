RUMUR ?= rumur
CC ?= cc
BUILD ?= ../../build/murphi

THREADS := 4
TIME_LIMIT := 300
# Each model's liveness property covers deadlock. The built-in check is off
# because a finished run idles in a state that repeats itself.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

MODELS := probe_pipeline freeze_drain

# model.switch: the switch set to false must give a counterexample
FAULTS := probe_pipeline.FORWARD_FROM_DECIDE \
          probe_pipeline.EVICT_AFTER_PENDING \
          freeze_drain.DRAIN_NEEDS_MAP_ECHO \
          freeze_drain.HOLD_BEHIND_CONFIG \
          freeze_drain.RELEASE_AT_TAKE \
          freeze_drain.REWRITE_LOST_MARKER

.PHONY: all fault clean $(addprefix run-,$(MODELS)) $(addprefix fault-,$(FAULTS))
.SECONDARY:

all: $(addprefix run-,$(MODELS))

fault: $(addprefix fault-,$(FAULTS))

$(BUILD) $(BUILD)/fault:
	mkdir -p $@

# GENERATE AND COMPILE
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/fault/%.c: $(BUILD)/fault/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

%.verifier: %.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# CHECK
# A time-out, a crash or any line other than "No error found" fails the run.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%.verifier
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'cover|error|violated|failed|No error found|states, ' $(BUILD)/$*.log | grep -v 'states explored'; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed (exit $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }

# FAULT INJECTION
# The variant passes only when the verifier ends with a counterexample.
.SECONDEXPANSION:
$(BUILD)/fault/%.m: $$(basename $$*).m | $(BUILD)/fault
	sed 's/^  $(subst .,,$(suffix $*)) : true;/  $(subst .,,$(suffix $*)) : false;/' $< > $@
	grep -q '^  $(subst .,,$(suffix $*)) : false;' $@

$(addprefix fault-,$(FAULTS)): fault-%: $(BUILD)/fault/%.verifier
	@echo "checking $* (expect a counterexample)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/fault/$*.log 2>&1 || status=$$?; \
	grep -E 'Assertion failed|invariant .* failed|violated|not hit|error\(s\) found|states, ' $(BUILD)/fault/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: no counterexample"; exit 1; fi; \
	grep -q -E 'Assertion failed|invariant .* failed|liveness property .* violated' $(BUILD)/fault/$*.log \
	  || { echo "$*: failed without a counterexample (exit $$status)"; exit 1; }; \
	grep -q 'End of the error trace' $(BUILD)/fault/$*.log \
	  || { echo "$*: counterexample without a trace"; exit 1; }

clean:
	rm -rf $(BUILD)
