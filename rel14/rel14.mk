# RELEASE 1.4
# The function of release 1.3 (the base RTL with both patches) with the
# repairs of rel14/rtl.patch and the layout revision 0x05, synthesized and
# laid out anew in the outline and pin places of 1.3. The bench patch holds
# the cases that fail on 1.3. rtl/ and the 1.x patches stay as they are, so
# the 1.x layouts still rebuild from them.
REL14 := rel14
REL14_DIR := $(BUILD)/$(REL14)
REL14_SOURCE := $(REL14_DIR)/src
REL14_SYNTH_DIR := $(REL14_DIR)/synth
REL14_PNR_DIR ?= $(REL14_DIR)/pnr
REL14_RTL_PATCH := rel14/rtl.patch
REL14_BENCH_PATCH := rel14/bench.patch
REL14_REVISION_PATCH := rel14/revision.patch
REL14_PATCHES := $(ECO2_PATCHES) $(REL14_RTL_PATCH) $(REL14_BENCH_PATCH) $(REL14_REVISION_PATCH)
REL14_RTL = $(patsubst %,$(REL14_SOURCE)/%,$(RTL))

.PHONY: $(REL14)-source $(REL14)-bench $(REL14)-revision-check
$(REL14)-source: $(REL14_SOURCE)/patched

$(REL14_SOURCE)/patched: $(call content,$(REL14_PATCHES) $(RTL) $(wildcard tb/*) design.json)
	rm -rf $(REL14_SOURCE)
	mkdir -p $(REL14_SOURCE)
	cp -r rtl tb design.json $(REL14_SOURCE)/
	for patch in $(REL14_PATCHES); do patch -p1 -s -d $(REL14_SOURCE) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(REL14_SOURCE) $(REL14_DIR)/design.json
	touch $@

# REVISION PATCH
# The revision patch may change the layout revision in the RTL and BLOCK_ID
# in the reference model, and nothing else.
$(REL14)-revision-check:
	python3 checks/revision_patch.py --old 03 --new 05 $(REL14_REVISION_PATCH)
	if python3 checks/revision_patch.py --old 03 --new 05 tests/cases/revision_patch/one_more_line.patch > /dev/null 2>&1; then \
	  echo "REVISION PATCH CHECK FAIL: a patch with one more changed line passes"; exit 1; \
	fi
	echo "REVISION PATCH CHECK PASS: the check refuses a patch with one more changed line"

# BENCH
$(REL14)-bench: $(REL14_SOURCE)/patched
	BUILD_DIR=$(abspath $(REL14_DIR)/bench) sh $(REL14_SOURCE)/tb/run.sh

# BENCH ON THE 1.3 RTL
# The 1.4 bench on the RTL of release 1.3: every run that holds a repair case
# must fail, and the workload run must also give a full-beat throughput under
# the bound of 32.0 GB/s, which the sign-off judges and the bench only prints.
REL14_BENCH_BASE_DIR := $(REL14_DIR)/bench_base
REL14_BENCH_BASE_TESTS ?= workload flush_gen5 flush_gen4 ordering reset_west

.PHONY: $(REL14)-bench-base
$(REL14)-bench-base: $(REL14_SOURCE)/patched $(ECO2_SOURCE)/patched
	rm -rf $(REL14_BENCH_BASE_DIR)
	mkdir -p $(REL14_BENCH_BASE_DIR)/src
	cp -r $(REL14_SOURCE)/tb design.json $(REL14_BENCH_BASE_DIR)/src/
	cp -r $(ECO2_SOURCE)/rtl $(REL14_BENCH_BASE_DIR)/src/
	sed -i "s/32'h434D_4205/32'h434D_4203/" $(REL14_BENCH_BASE_DIR)/src/tb/cmb_ref_model.sv
	ONLY="$(REL14_BENCH_BASE_TESTS)" RANDOM_STARTS=" " BUILD_DIR=$(abspath $(REL14_BENCH_BASE_DIR)) \
	  sh $(REL14_BENCH_BASE_DIR)/src/tb/run.sh > $(REL14_BENCH_BASE_DIR)/runs.log 2>&1 || true
	cat $(REL14_BENCH_BASE_DIR)/runs.log
	status=0; \
	for test in $(REL14_BENCH_BASE_TESTS); do \
	  if grep -q "^FAIL $$test:" $(REL14_BENCH_BASE_DIR)/runs.log; then \
	    echo "$$test fails on 1.3: $$(grep -m 1 'BENCH FAIL' $(REL14_BENCH_BASE_DIR)/$$test.log)"; \
	  else \
	    echo "REPAIR BENCH FAIL: $$test does not fail on the RTL of release 1.3"; status=1; \
	  fi; \
	done; \
	gbps=$$(sed -n 's/^FIGURE full_beat_gbps //p' $(REL14_BENCH_BASE_DIR)/workload.log); \
	if [ -z "$$gbps" ]; then \
	  echo "REPAIR BENCH FAIL: the workload run on 1.3 printed no full_beat_gbps"; status=1; \
	elif [ "$$(echo "$$gbps < 32.0" | bc)" = 1 ]; then \
	  echo "workload on 1.3: full_beat_gbps $$gbps, under 32.0"; \
	else \
	  echo "REPAIR BENCH FAIL: the workload run on 1.3 gives full_beat_gbps $$gbps"; status=1; \
	fi; \
	test $$status = 0
	echo "REPAIR BENCH PASS: every run with a repair case fails on the RTL of release 1.3"

# PROJECT CHECKS ON THE 1.4 SOURCES
REL14_CHECKS_DIR := $(REL14_DIR)/checks

.PHONY: $(REL14)-check-commit-latency $(REL14)-check-four-state $(REL14)-check-doorbell-order
$(REL14)-check-commit-latency: $(REL14_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(REL14_CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh $(REL14_RTL)

$(REL14)-check-four-state: $(REL14_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(REL14_CHECKS_DIR)/four_state sh tests/cases/four_state/run.sh $(REL14_RTL)

$(REL14)-check-doorbell-order: $(REL14_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(REL14_CHECKS_DIR)/doorbell_order sh tests/cases/doorbell_order/run.sh $(REL14_RTL)

# ASYNCHRONOUS ASSERTION AND PINS
# Registers that take a reset synchronizer's asynchronous assertion, or an
# asynchronous pin, as data. The check elaborates the RTL itself. It must pass
# on the 1.4 RTL, fail on the RTL of 1.3 with the split flush abort and the
# six request samplers listed, and fail on a copy of the 1.4 RTL whose flush
# abort takes the east reset's asynchronous output again.
ASYNC_INPUTS_1_3 := u_flush.state u_flush.flush_error u_flush.in_flight u_flush.queue_tail \
  u_flush.queue_group[0] u_merge.gen_slice[0].u_slice.valid u_merge.gen_slice[0].u_slice.data[0] \
  u_flush.request_fabric u_flush.pf_flush_done u_flush.pf_flush_err u_flush.done_hold u_flush.release_toggle
ASYNC_INPUTS_FAULT_DIR := $(REL14_CHECKS_DIR)/async_inputs_fault

.PHONY: $(REL14)-check-async-inputs check-async-inputs-cases $(REL14)-check-async-inputs-base \
  $(REL14)-check-async-inputs-fault
$(REL14)-check-async-inputs: $(REL14_SOURCE)/patched
	python3 checks/async_inputs.py --root $(REL14_SOURCE) --out $(REL14_CHECKS_DIR)/async_inputs

check-async-inputs-cases:
	OUT=$(CHECKS_DIR)/async_inputs_cases sh tests/cases/async_inputs/run.sh

$(REL14)-check-async-inputs-base: $(ECO2_SOURCE)/patched
	set -f; sh tests/cases/async_inputs/expect_fail.sh $(ECO2_SOURCE) $(REL14_CHECKS_DIR)/async_inputs_1.3 $(ASYNC_INPUTS_1_3)

$(REL14)-check-async-inputs-fault: $(REL14_SOURCE)/patched
	rm -rf $(ASYNC_INPUTS_FAULT_DIR)
	mkdir -p $(ASYNC_INPUTS_FAULT_DIR)/src
	cp -r $(REL14_SOURCE)/rtl $(REL14_SOURCE)/design.json $(ASYNC_INPUTS_FAULT_DIR)/src/
	patch -p1 -s -d $(ASYNC_INPUTS_FAULT_DIR)/src < tests/cases/async_inputs/abort_from_async_reset.patch
	sh tests/cases/async_inputs/expect_fail.sh $(ASYNC_INPUTS_FAULT_DIR)/src $(ASYNC_INPUTS_FAULT_DIR)/check \
	  u_flush.state u_flush.flush_error

# CONTINUOUS INTEGRATION
.PHONY: ci-$(REL14)
ci-$(REL14): $(REL14_SOURCE)/patched
	signoff run signoff/$(TOP)_$(REL14).toml --only lock,design,bench -j 6 --out $(CI_SIGNOFF)/$(REL14)
	$(MAKE) $(REL14)-revision-check $(REL14)-bench-base

# SURVIVING MUTANTS
# Proofs and bench runs behind the verdict on each mutant that the sign-off's
# draw leaves alive on the 1.4 RTL (about 25 minutes, not in CI)
.PHONY: $(REL14)-check-mutant-proofs
$(REL14)-check-mutant-proofs: $(REL14_SOURCE)/patched
	OUT=$(REL14_CHECKS_DIR)/mutants sh tests/cases/mutants/run_rel14.sh $(REL14_SOURCE)
