# PROJECT CHECKS
# Each check runs one short script under tests/cases and fails on a miss.
CHECKS_DIR := $(BUILD)/checks

.PHONY: checks check-commit-latency
checks: check-commit-latency

check-commit-latency:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh
