# PROJECT CHECKS
# Each check runs one short script under tests/cases and fails on a miss.
CHECKS_DIR := $(BUILD)/checks

.PHONY: checks check-commit-latency check-four-state
checks: check-commit-latency check-four-state

check-commit-latency:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh

check-four-state:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/four_state sh tests/cases/four_state/run.sh
