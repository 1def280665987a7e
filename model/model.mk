MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_TIMEOUT := 300
MODEL_JOBS := 4
RUMUR_FLAGS := --threads 4 --pack-state off --set-capacity 268435456
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11

# The message model has a rest rule for the quiet state, so a state with no enabled rule is a deadlock.
# The pipeline model always has a clock edge and checks progress itself.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := off

# PLANTED FAULTS
# Each fault run must stop with exit code 1 on one of the errors given for it.
MODEL_FAULT_messages_fault := resume without a fence|after the fence|after the drain
MODEL_FAULT_pipeline_fault1 := writes of a bank issue in arrival order
MODEL_FAULT_pipeline_fault2 := a read waits exactly for older writes of its line
MODEL_FAULT_pipeline_fault3 := doorbell sent before a write of its queue committed
MODEL_FAULT_pipeline_fault4 := an entry leaves every snapshot before it is allocated again
MODEL_FAULT_pipeline_fault5 := flush sweeps past a write held at the input
MODEL_FAULT_pipeline_fault6 := flush operation meets the second cycle of a partial write
MODEL_FAULT_pipeline_fault7 := a later write never holds back a doorbell
MODEL_FAULT_pipeline_fault8 := a partial write holds its bank for two cycles
MODEL_FAULT_pipeline_fault9 := requests wait and nothing moves
MODEL_FAULT_pipeline_fault10 := a doorbell waits for every earlier write of its queue
MODEL_FAULT_pipeline_fault11 := read passes a write ordered before it
MODEL_FAULT_pipeline_fault12 := flushed line misses a write
MODEL_FAULT_pipeline_fault13 := flushed byte-valid bits wrong
MODEL_FAULT_pipeline_fault14 := no write lost or duplicated
MODEL_FAULT_pipeline_fault15 := east read passes a write that the west side waits for
MODEL_FAULT_pipeline_fault16 := flush waits for the doorbell output
MODEL_FAULT_pipeline_fault17 := queued doorbells and the one at the input fit the queue

PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
MODEL_PASSES := messages pipeline pipeline_shared_bank pipeline_two_flushes
MODEL_FAULTS := messages_fault $(foreach n,$(PIPELINE_FAULTS),pipeline_fault$(n))

# BUILD
# Generated C is compiled MODEL_JOBS at a time by a make of its own, since the
# message model alone takes about a minute. Fault runs print no trace, which
# takes most of that minute to compile.
define model_binary
$(MODEL_BUILD)/$(1): $(2) | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(3) $(4) --output $$@.c $$<
	cc $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/messages_fault.m: $(MODEL_DIR)/messages.m | $(MODEL_BUILD)
	sed 's/WAIT_FOR_RELEASE: true/WAIT_FOR_RELEASE: false/' $< > $@
	! cmp -s $< $@

# Three lines with two in bank 0 and one outside the queue, at three requests to stay within the time limit
$(MODEL_BUILD)/pipeline_shared_bank.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed 's/^  LINES: 2;/  LINES: 3;/; s/^  REQUESTS: 4;/  REQUESTS: 3;/' $< > $@
	grep -q '^  LINES: 3;' $@
	grep -q '^  REQUESTS: 3;' $@

# Two flushes, so that doorbells kept by the first flush meet the second
$(MODEL_BUILD)/pipeline_two_flushes.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed 's/^  FLUSHES: 1;/  FLUSHES: 2;/' $< > $@
	grep -q '^  FLUSHES: 2;' $@

$(MODEL_BUILD)/pipeline_fault%.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	! cmp -s $< $@

$(eval $(call model_binary,messages,$(MODEL_DIR)/messages.m,$(MODEL_DEADLOCK_messages)))
$(eval $(call model_binary,pipeline,$(MODEL_DIR)/pipeline.m,$(MODEL_DEADLOCK_pipeline)))
$(eval $(call model_binary,pipeline_shared_bank,$(MODEL_BUILD)/pipeline_shared_bank.m,$(MODEL_DEADLOCK_pipeline)))
$(eval $(call model_binary,pipeline_two_flushes,$(MODEL_BUILD)/pipeline_two_flushes.m,$(MODEL_DEADLOCK_pipeline)))
$(eval $(call model_binary,messages_fault,$(MODEL_BUILD)/messages_fault.m,$(MODEL_DEADLOCK_messages),--counterexample-trace off))
$(foreach n,$(PIPELINE_FAULTS),$(eval $(call model_binary,pipeline_fault$(n),$(MODEL_BUILD)/pipeline_fault$(n).m,$(MODEL_DEADLOCK_pipeline),--counterexample-trace off)))

.PHONY: model model-faults model-tool model-binaries

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	mkdir -p $(MODEL_BUILD)

model-binaries: $(addprefix $(MODEL_BUILD)/,$(MODEL_PASSES) $(MODEL_FAULTS))

# RUNS
# run $(1), which must find no error
model_pass = { timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || { tail -40 $(MODEL_BUILD)/$(1).log; exit 1; }; grep -q 'No error found' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) gave no verdict"; exit 1; }; echo "model: $(1) passed, $$(grep 'states, ' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"; };

# run $(1), which must stop with exit code 1 on its planted fault
model_error = grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'
model_fail = { status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || status=$$?; test $$status -eq 1 || { echo "model: $(1) did not fail"; exit 1; }; $(call model_error,$(1)) | grep -Eq '$(MODEL_FAULT_$(1))' || { echo "model: $(1) failed on another error: $$($(call model_error,$(1)))"; exit 1; }; echo "model: $(1) failed as planted: $$($(call model_error,$(1)))"; };

model: model-tool
	$(MAKE) --no-print-directory -j $(MODEL_JOBS) -f $(MODEL_DIR)/model.mk MODEL_BUILD=$(MODEL_BUILD) model-binaries
	@$(foreach name,$(MODEL_PASSES),$(call model_pass,$(name)))
	@$(foreach name,$(MODEL_FAULTS),$(call model_fail,$(name)))

model-faults: model-tool
	$(MAKE) --no-print-directory -j $(MODEL_JOBS) -f $(MODEL_DIR)/model.mk MODEL_BUILD=$(MODEL_BUILD) $(addprefix $(MODEL_BUILD)/,$(MODEL_FAULTS))
	@$(foreach name,$(MODEL_FAULTS),$(call model_fail,$(name)))
