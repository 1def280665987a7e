# RELEASE 2.0
# The function of release 1.3 (the base RTL with both patches) and the layout
# revision 0x04, synthesized with clock gating and laid out anew. rtl/ and the
# 1.x patches stay as they are, so the 1.x layouts still rebuild from them.
REV2 := rev2
REV2_DIR := $(BUILD)/$(REV2)
REV2_SOURCE := $(REV2_DIR)/src
REV2_SYNTH_DIR := $(REV2_DIR)/synth
REV2_PNR_DIR := $(REV2_DIR)/pnr
REV2_REVISION_PATCH := rev2/revision.patch
REV2_PATCHES := $(ECO2_PATCHES) $(REV2_REVISION_PATCH)
REV2_RTL = $(patsubst %,$(REV2_SOURCE)/%,$(RTL))

.PHONY: $(REV2)-source $(REV2)-bench $(REV2)-revision-check
$(REV2)-source: $(REV2_SOURCE)/patched

$(REV2_SOURCE)/patched: $(call content,$(REV2_PATCHES) $(RTL) $(wildcard tb/*) design.json)
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r rtl tb design.json $(REV2_SOURCE)/
	for patch in $(REV2_PATCHES); do patch -p1 -s -d $(REV2_SOURCE) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(REV2_SOURCE) $(REV2_DIR)/design.json
	touch $@

# REVISION PATCH
# The third patch may change the layout revision in the RTL and BLOCK_ID in
# the reference model, and nothing else. The check must also refuse a copy
# with one more changed line.
$(REV2)-revision-check:
	python3 checks/revision_patch.py $(REV2_REVISION_PATCH)
	if python3 checks/revision_patch.py tests/cases/revision_patch/one_more_line.patch > /dev/null 2>&1; then \
	  echo "REVISION PATCH CHECK FAIL: a patch with one more changed line passes"; exit 1; \
	fi
	echo "REVISION PATCH CHECK PASS: the check refuses a patch with one more changed line"

# BENCH
$(REV2)-bench: $(REV2_SOURCE)/patched
	BUILD_DIR=$(abspath $(REV2_DIR)/bench) sh $(REV2_SOURCE)/tb/run.sh

# PROJECT CHECKS ON THE 2.0 SOURCES
# The RTL checks run on the locked RTL with the four files that the patches
# change taken from the 2.0 copy.
REV2_CHECKS_DIR := $(REV2_DIR)/checks
REV2_CHANGED_RTL = $(addprefix $(REV2_SOURCE)/rtl/,cmb_regs.sv cmb_ingress.sv cmb_cpl.sv durban_cmb.sv)

.PHONY: $(REV2)-check-commit-latency $(REV2)-check-four-state $(REV2)-check-doorbell-order
$(REV2)-check-commit-latency: $(REV2_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(REV2_CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh $(REV2_CHANGED_RTL)

$(REV2)-check-four-state: $(REV2_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(REV2_CHECKS_DIR)/four_state sh tests/cases/four_state/run.sh $(REV2_CHANGED_RTL)

$(REV2)-check-doorbell-order: $(REV2_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(REV2_CHECKS_DIR)/doorbell_order sh tests/cases/doorbell_order/run.sh $(REV2_CHANGED_RTL)

# CONTINUOUS INTEGRATION
.PHONY: ci-$(REV2)
ci-$(REV2): $(REV2_SOURCE)/patched
	signoff run signoff/$(TOP)_$(REV2).toml --only lock,design,bench -j 6 --out $(CI_SIGNOFF)/$(REV2)
	$(MAKE) $(REV2)-revision-check
