# METAL FIX 1
# The patches apply to a copy of rtl/, tb/ and design.json, so that rtl/ stays
# as locked and the base layout still rebuilds from it.
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SOURCE := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PATCHES := eco/$(ECO)_rtl.patch eco/$(ECO)_bench.patch
ECO_SETTINGS := eco/$(ECO)_settings.tcl
ECO_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(RTL))

.PHONY: $(ECO)-source $(ECO)-synth $(ECO)-bench
$(ECO)-source: $(ECO_SOURCE)/patched
$(ECO)-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SOURCE)/patched: $(call content,$(ECO_PATCHES) $(RTL) $(wildcard tb/*) design.json)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $(ECO_DIR)/design.json
	touch $@

# PATCHED RTL
# Synthesized as the base RTL is, for the register cones that the fix changes
# and as the reference netlist of the sign-off's equivalence check
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SOURCE)/patched $(call content,$(CONSTRAINTS) tools/synth.tcl tools/tools.mk)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) constraints/gen5.sdc "$(PARAMETERS)" $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1
	tail -3 $(ECO_SYNTH_DIR)/units.rpt

# PATCHED BENCH
$(ECO)-bench: $(ECO_SOURCE)/patched
	BUILD_DIR=$(abspath $(ECO_DIR)/bench) sh $(ECO_SOURCE)/tb/run.sh

# PATCH
# The smallest change of the routed base netlist that makes every register of
# the changed module equal the patched RTL's, made of spare gates and moved
# load pins and proved by the solver register by register
ECO_SCOPE := $(shell sed -n 's/^set eco_scope \([^ ]*\).*/\1/p' $(ECO_SETTINGS))
ECO_PATCH := $(ECO_PNR_DIR)/eco_patch.txt

.PHONY: $(ECO)-patch $(ECO)
$(ECO)-patch: $(ECO_PATCH)

$(ECO_PATCH): $(PNR_DIR)/final.v $(ECO_SYNTH_DIR)/$(TOP).v $(call content,flow/eco_derive.py $(ECO_SETTINGS))
	mkdir -p $(ECO_PNR_DIR)
	python3 flow/eco_derive.py --scope $(ECO_SCOPE) --base $(PNR_DIR)/final.v --patched $(ECO_SYNTH_DIR)/$(TOP).v \
	  --lib $(SLOW_LIBS) --patch $@ --report $(ECO_PNR_DIR)/eco_patch.rpt

# LAYOUT
ECO_ENV := LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_RESULTS=$(ECO_PNR_DIR) LAYOUT_CONSTRAINTS=constraints \
  LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_BASE=$(PNR_DIR) LAYOUT_ECO_PATCH=$(ECO_PATCH) LAYOUT_ECO_SETTINGS=$(ECO_SETTINGS)

$(ECO): $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png

$(ECO_PNR_DIR)/final.odb: $(PNR_DIR)/final.odb $(ECO_PATCH) $(call content,$(TIMED_INPUTS) flow/eco.tcl $(ECO_SETTINGS))
	$(ECO_ENV) $(ROUTE_TOOL) -log $(ECO_PNR_DIR)/final.log flow/eco.tcl
	pids=""; \
	for mode in $(PNR_MODES) shift; do for corner in slow fast; do \
	  LAYOUT_STAGE=final LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner $(ECO_ENV) \
	    $(REPORT_TOOL) -log $(ECO_PNR_DIR)/final_$${mode}_$$corner.log flow/report_timing.tcl > /dev/null & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid; done

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb $(call content,flow/gds_merge.py)
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_PNR_DIR)/final.def $@ > $(ECO_PNR_DIR)/final_gds.log 2>&1

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.odb $(call content,$(PNR_INPUTS) flow/picture.tcl)
	LAYOUT_PICTURE_DEF=$(ECO_PNR_DIR)/final.def LAYOUT_PICTURE=$@ $(ECO_ENV) \
	  $(PICTURE_TOOL) flow/picture.tcl > $(ECO_PNR_DIR)/final_picture.log 2>&1

# CHANGE AGAINST THE BASE
# Cells and wires of the fix layout against the base layout, by net and layer
$(ECO_PNR_DIR)/eco_compare.rpt: $(ECO_PNR_DIR)/final.odb $(call content,flow/eco_compare.py)
	python3 flow/eco_compare.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def --report $@ > /dev/null
	head -3 $@; tail -1 $@

# HAND-OFF VIEWS
ECO_VIEWS_DIR := $(ECO_PNR_DIR)/views
ECO_VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_DIR)/$(TOP)_$(mode).sdc)
ECO_VIEW_MODELS := $(foreach mode,$(MODEL_MODES),$(foreach corner,slow fast,$(ECO_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))

.PHONY: $(ECO)-views $(ECO)-views-update
$(ECO)-views: $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEW_CONSTRAINTS) $(ECO_VIEW_MODELS)

$(ECO_VIEWS_DIR)/$(TOP)_slow.spef: $(ECO_PNR_DIR)/final.odb $(call content,$(PNR_SETTINGS) flow/extract.tcl)
	mkdir -p $(ECO_VIEWS_DIR)
	LAYOUT_RESULTS=$(ECO_PNR_DIR) $(EXTRACT_TOOL) -log $(ECO_PNR_DIR)/views_extract.log flow/extract.tcl > /dev/null

$(ECO_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO_VIEWS_DIR)/$(TOP)_slow.spef $(call content,$(PNR_INPUTS) flow/views.tcl $(wildcard constraints/*.sdc))
	LAYOUT_VIEW=constraints LAYOUT_MODE=$* $(ECO_ENV) $(PNR_TOOL) -log $(ECO_PNR_DIR)/views_$*.log flow/views.tcl > /dev/null

$(ECO_VIEWS_DIR)/$(TOP)_%.lib: $(ECO_VIEW_CONSTRAINTS) $(call content,$(PNR_INPUTS) flow/views.tcl)
	LAYOUT_VIEW=model LAYOUT_MODE=$(word 1,$(subst _, ,$*)) LAYOUT_CORNER=$(word 2,$(subst _, ,$*)) $(ECO_ENV) \
	  $(PNR_TOOL) -log $(ECO_PNR_DIR)/views_$*.log flow/views.tcl > /dev/null

$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.gds $(call content,$(PNR_INPUTS) flow/views.tcl)
	mkdir -p $(ECO_VIEWS_DIR)
	LAYOUT_VIEW=abstract $(ECO_ENV) $(PNR_TOOL) -log $(ECO_PNR_DIR)/views_abstract.log flow/views.tcl > /dev/null

# views/1.2 keeps the views of release 1.2, which are the fix layout's.
$(ECO)-views-update: $(ECO)-views
	cp $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEW_CONSTRAINTS) $(ECO_VIEW_MODELS) views/1.2/

# EQUIVALENCE
# The fix netlist must prove equal to the patched RTL, and must not prove
# equal to the base RTL: an answer of equal there fails this target.
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence

.PHONY: $(ECO)-equivalence
$(ECO)-equivalence: $(ECO_PNR_DIR)/final.odb $(ECO_SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	$(EQUIVALENCE) $(ECO_PNR_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR)/patched "$(PARAMETERS)" $(ECO_RTL)
	if $(EQUIVALENCE) $(ECO_PNR_DIR)/final.v $(SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR)/base "$(PARAMETERS)" $(RTL) \
	  > $(ECO_EQUIVALENCE_DIR)/base.log 2>&1; then \
	  echo "ECO EQUIVALENCE FAIL: the fix netlist proves equal to the base RTL"; exit 1; \
	fi
	tail -1 $(ECO_EQUIVALENCE_DIR)/base.log
	echo "ECO EQUIVALENCE PASS: equal to the patched RTL, not proved equal to the base RTL"

# BENCH ON THE BASE RTL
# The patched bench must fail on the base RTL: errors_config on the new
# counter and BLOCK_ID tests, por on its BLOCK_ID read.
.PHONY: $(ECO)-bench-base
$(ECO)-bench-base: $(ECO_SOURCE)/patched
	rm -rf $(ECO_DIR)/bench_base/src
	mkdir -p $(ECO_DIR)/bench_base/src
	cp -r $(ECO_SOURCE)/tb design.json $(ECO_DIR)/bench_base/src/
	cp -r rtl $(ECO_DIR)/bench_base/src/
	if ONLY="errors_config" BUILD_DIR=$(abspath $(ECO_DIR)/bench_base) sh $(ECO_DIR)/bench_base/src/tb/run.sh \
	  > $(ECO_DIR)/bench_base/runs.log 2>&1; then \
	  echo "ECO BENCH FAIL: the patched bench passes on the base RTL"; exit 1; \
	fi
	grep -c "BENCH FAIL\|expected" $(ECO_DIR)/bench_base/errors_config.log || true
	grep -m 3 "expected" $(ECO_DIR)/bench_base/errors_config.log
	echo "ECO BENCH PASS: the patched bench fails on the base RTL"

# PROJECT CHECKS ON THE FIX LAYOUT
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_REGS := $(ECO_SOURCE)/rtl/cmb_regs.sv

.PHONY: $(ECO)-checks $(ECO)-route-check
$(ECO)-route-check: $(ECO_PNR_DIR)/final.odb
	python3 checks/floorplan_check.py --stage route --chains 16 --chain-list $(PNR_DIR)/scan_chains.txt \
	  --spares-used $(ECO_PNR_DIR)/eco_spares.txt $(ECO_PNR_DIR)/final.def
	python3 checks/clock_tree_check.py --parasitics routing --work $(ECO_PNR_DIR)/clock_tree_check_final $(ECO_PNR_DIR)/final.def

.PHONY: $(ECO)-check-commit-latency $(ECO)-check-four-state $(ECO)-check-doorbell-order $(ECO)-check-scan-shift \
  $(ECO)-check-cells $(ECO)-check-clock-mux
$(ECO)-checks: $(ECO)-check-commit-latency $(ECO)-check-four-state $(ECO)-check-doorbell-order $(ECO)-check-scan-shift \
  $(ECO)-check-cells $(ECO)-check-clock-mux

# In a folder of its own, since the base's checks may run beside it
$(ECO)-check-clock-mux:
	SIMULATE="$(SIMULATE)" OUT=$(ECO_CHECKS_DIR)/clock_mux sh tests/cases/clock_mux/run.sh

$(ECO)-check-commit-latency: $(ECO_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(ECO_CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh $(ECO_REGS)

$(ECO)-check-four-state: $(ECO_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(ECO_CHECKS_DIR)/four_state sh tests/cases/four_state/run.sh $(ECO_REGS)

$(ECO)-check-doorbell-order: $(ECO_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(ECO_CHECKS_DIR)/doorbell_order sh tests/cases/doorbell_order/run.sh $(ECO_REGS)

$(ECO)-check-scan-shift: $(ECO_PNR_DIR)/final.odb
	SIMULATE="$(SIMULATE)" OUT=$(ECO_CHECKS_DIR)/scan_shift sh tests/cases/scan_shift/run.sh \
	  $(ECO_PNR_DIR)/final.def $(PNR_DIR)/scan_chains.txt

$(ECO)-check-cells: $(ECO_PNR_DIR)/final.odb
	python3 tests/cases/cells/cells_check.py --netlist $(ECO_SYNTH_DIR)/$(TOP).v --def $(ECO_PNR_DIR)/final.def \
	  --limits signoff/$(TOP).limits.toml --settings flow/settings.tcl

# HAND-OFF VIEW CHECKS
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-$(ECO)
ECO_VIEWS_CHECK_DIR := $(ECO_PNR_DIR)/views_check

.PHONY: $(ECO)-check-views
$(ECO)-check-views: $(ECO)-views
	mkdir -p $(ECO_VIEWS_CHECK_DIR)
	rm -f $(ECO_VIEWS_CHECK_DIR)/*.tsv
	for mode in $(VIEW_MODES); do \
	  pids=""; \
	  for corner in slow typical fast; do \
	    VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_RESULT=$(ECO_VIEWS_CHECK_DIR)/$${mode}_$$corner.tsv \
	      sta -no_init -no_splash -threads 2 -exit flow/views_check.tcl > $(ECO_VIEWS_CHECK_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || echo "a timer session of $$mode failed"; done; \
	done
	python3 checks/views_slack.py --signoff $(ECO_SIGNOFF_OUT) --results $(ECO_VIEWS_CHECK_DIR) --modes "$(VIEW_MODES)"
	python3 checks/model_arcs.py --views $(ECO_VIEWS_DIR) --limits signoff/$(TOP).limits.toml --modes "$(MODEL_MODES)"

# SIGN-OFF OF THE FIX
.PHONY: $(ECO)-signoff $(ECO)-signoff-record
$(ECO)-signoff: $(ECO)-source $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png $(ECO)-views
	signoff run signoff/$(TOP)_$(ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) $(ECO)-route-check $(ECO)-checks $(ECO)-check-views $(ECO)-equivalence $(ECO)-bench-base

$(ECO)-signoff-record: $(ECO)-source $(ECO_PNR_DIR)/final.gds $(ECO)-views
	signoff run signoff/$(TOP)_$(ECO).toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/record-$(ECO)

# TIMING OF THE CHANGED REGISTERS
# Setup at the slow and hold at the fast corner in every mode, on the base
# and on the fix layout, for the records
.PHONY: $(ECO)-timing
$(ECO)-timing: $(ECO_PNR_DIR)/final.odb
	pids=""; \
	for layout in base:$(PNR_DIR) fix:$(ECO_PNR_DIR); do for mode in $(PNR_MODES) shift; do for corner in slow fast; do \
	  name=$${layout%%:*}_$${mode}_$$corner; results=$${layout#*:}; \
	  LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner LAYOUT_ECO_ENDPOINTS=$(ECO_PNR_DIR)/eco_patch.rpt \
	    LAYOUT_ECO_REPORT=$(ECO_PNR_DIR)/timing_$$name.rpt $(ECO_ENV) LAYOUT_RESULTS=$$results \
	    $(REPORT_TOOL) -log $(ECO_PNR_DIR)/timing_$$name.log flow/eco_timing.tcl > /dev/null & \
	  pids="$$pids $$!"; \
	done; done; done; \
	for pid in $$pids; do wait $$pid; done
	python3 flow/eco_timing_table.py $(ECO_PNR_DIR) "$(PNR_MODES) shift" > $(ECO_PNR_DIR)/eco_timing.rpt
	cat $(ECO_PNR_DIR)/eco_timing.rpt

# CLUSTER SHORT OF A KIND
# The fix again, with the AO21 and AND2 spares of its own cluster taken, into
# a folder of its own: the gates must come from the next clusters and route.
ECO_SHORTAGE_DIR := $(ECO_DIR)/shortage

.PHONY: $(ECO)-shortage
$(ECO)-shortage: $(ECO_PATCH)
	mkdir -p $(ECO_SHORTAGE_DIR)
	LAYOUT_ECO_TAKEN="spare_01_04_ao21x1_* spare_01_04_and2x2_*" $(ECO_ENV) LAYOUT_RESULTS=$(ECO_SHORTAGE_DIR) \
	  $(ROUTE_TOOL) -log $(ECO_SHORTAGE_DIR)/final.log flow/eco.tcl > /dev/null
	grep -A4 "^spares used" $(ECO_SHORTAGE_DIR)/final.log
	grep "DRT-0199" $(ECO_SHORTAGE_DIR)/final.log | tail -1
	python3 flow/eco_compare.py $(PNR_DIR)/final.def $(ECO_SHORTAGE_DIR)/final.def --report $(ECO_SHORTAGE_DIR)/eco_compare.rpt \
	  | sed -n '1p;2p;$$p'

# Timing of the whole layout, then of the changed registers and the new nets
# against the base. The sessions run one at a time, because the settings give
# each of them four threads.
	for mode in $(PNR_MODES) shift; do for corner in slow fast; do \
	  LAYOUT_STAGE=final LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner $(ECO_ENV) LAYOUT_RESULTS=$(ECO_SHORTAGE_DIR) \
	    $(REPORT_TOOL) -log $(ECO_SHORTAGE_DIR)/final_$${mode}_$$corner.log flow/report_timing.tcl > /dev/null || exit 1; \
	done; done
	grep -H "^worst slack" $(ECO_SHORTAGE_DIR)/final_*_*.rpt | sed 's|^.*/final_||; s|\.rpt:| |'
	for mode in $(PNR_MODES) shift; do for corner in slow fast; do \
	  for layout in base:$(PNR_DIR) fix:$(ECO_SHORTAGE_DIR); do \
	    name=$${layout%%:*}_$${mode}_$$corner; \
	    LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner LAYOUT_ECO_ENDPOINTS=$(ECO_PNR_DIR)/eco_patch.rpt \
	      LAYOUT_ECO_REPORT=$(ECO_SHORTAGE_DIR)/timing_$$name.rpt $(ECO_ENV) LAYOUT_RESULTS=$${layout#*:} \
	      $(REPORT_TOOL) -log $(ECO_SHORTAGE_DIR)/timing_$$name.log flow/eco_timing.tcl > /dev/null || exit 1; \
	  done; \
	done; done
	python3 flow/eco_timing_table.py $(ECO_SHORTAGE_DIR) "$(PNR_MODES) shift" > $(ECO_SHORTAGE_DIR)/eco_timing.rpt
	cat $(ECO_SHORTAGE_DIR)/eco_timing.rpt
