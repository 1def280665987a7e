# PROJECT CHECKS
# Each check runs one short script under tests/cases and fails on a miss.
CHECKS_DIR := $(BUILD)/checks
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr

.PHONY: checks check-commit-latency check-four-state check-doorbell-order check-scan-shift check-cells check-mutant-proofs
checks: check-commit-latency check-four-state check-doorbell-order check-scan-shift check-cells

check-commit-latency:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh

check-four-state:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/four_state sh tests/cases/four_state/run.sh

check-doorbell-order:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/doorbell_order sh tests/cases/doorbell_order/run.sh

# SCAN SHIFT
# The latest layout of the flow, as DEF when there is one, and its chain list.
SCAN_LAYOUT ?= $(firstword $(wildcard $(PNR_DIR)/final.def $(PNR_DIR)/6_final.def $(PNR_DIR)/5_route.def \
  $(PNR_DIR)/4_cts.def $(PNR_DIR)/3_place.def $(PNR_DIR)/final.v $(PNR_DIR)/6_final.v $(PNR_DIR)/3_place.v))
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

check-scan-shift:
	SIMULATE="$(SIMULATE)" OUT=$(CHECKS_DIR)/scan_shift sh tests/cases/scan_shift/run.sh "$(SCAN_LAYOUT)" "$(SCAN_CHAINS)"

# CELL COUNT, SLVT SHARE AND UTILIZATION
# The layout is the latest DEF of the flow unless CELLS_DEF names one.
CELLS_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CELLS_DEF ?= $(firstword $(wildcard $(PNR_DIR)/final.def $(PNR_DIR)/6_final.def $(PNR_DIR)/5_route.def \
  $(PNR_DIR)/4_cts.def $(PNR_DIR)/3_place.def $(PNR_DIR)/2_floorplan.def))

check-cells:
	@test -n "$(CELLS_DEF)" || { echo "CELLS FAIL: no DEF in $(PNR_DIR)"; exit 1; }
	python3 tests/cases/cells/cells_check.py --netlist $(CELLS_NETLIST) --def $(CELLS_DEF) \
	  --limits signoff/$(TOP).limits.toml --settings flow/settings.tcl

# SURVIVING MUTANTS
# Proofs and bench runs behind the verdict on each mutant that the sign-off's
# draw leaves alive (about 7 minutes, not in checks or CI)
check-mutant-proofs:
	OUT=$(CHECKS_DIR)/mutants sh tests/cases/mutants/run.sh
