MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --pack-state off --set-capacity 268435456
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11

# The message model has a rest rule for the quiet state, so a state with no enabled rule is a deadlock.
# The pipeline model always has a clock edge and checks progress itself.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := off

# generate, compile and run model $(1) from source $(2) with deadlock mode $(3)
define model_run
rumur $(RUMUR_FLAGS) --deadlock-detection $(3) --output $(MODEL_BUILD)/$(1).c $(2)
cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	mkdir -p $(MODEL_BUILD)

model: model-tool
	$(call model_run,messages,$(MODEL_DIR)/messages.m,$(MODEL_DEADLOCK_messages))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/messages > $(MODEL_BUILD)/messages.log || { tail -40 $(MODEL_BUILD)/messages.log; exit 1; }
	$(call model_run,pipeline,$(MODEL_DIR)/pipeline.m,$(MODEL_DEADLOCK_pipeline))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pipeline > $(MODEL_BUILD)/pipeline.log || { tail -40 $(MODEL_BUILD)/pipeline.log; exit 1; }
	@for name in messages pipeline; do \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model: $$name gave no verdict"; exit 1; }; \
	  echo "model: $$name passed, $$(grep 'states, ' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

# Each forced rule is removed in turn, and its model must then fail with the expected message.
model-faults: model-tool
	sed 's/WAIT_FOR_RELEASE: true/WAIT_FOR_RELEASE: false/' $(MODEL_DIR)/messages.m > $(MODEL_BUILD)/messages_fault.m
	$(call model_run,messages_fault,$(MODEL_BUILD)/messages_fault.m,$(MODEL_DEADLOCK_messages))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/messages_fault > $(MODEL_BUILD)/messages_fault.log; test $$? -eq 1
	grep -Eq 'resume without a fence|after the fence|after the drain' $(MODEL_BUILD)/messages_fault.log
	sed 's/MASK_ISSUING: true/MASK_ISSUING: false/' $(MODEL_DIR)/pipeline.m > $(MODEL_BUILD)/pipeline_fault.m
	$(call model_run,pipeline_fault,$(MODEL_BUILD)/pipeline_fault.m,$(MODEL_DEADLOCK_pipeline))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pipeline_fault > $(MODEL_BUILD)/pipeline_fault.log; test $$? -eq 1
	grep -Eq 'waits (only|exactly) for older writes|holds back a doorbell|nothing moves' $(MODEL_BUILD)/pipeline_fault.log
	@echo "model: both forced rules are needed"
