# ECO 2: 10-BIT TAGS
# The second patch applies after the metal fix's to a copy of its own. The ECO
# places new registers and their logic into the routed layout of the metal
# fix, so every stage below starts from the eco1 results.
ECO2 := eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SOURCE := $(ECO2_DIR)/src
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_PATCHES := $(ECO_PATCHES) eco/$(ECO2)_rtl.patch eco/$(ECO2)_bench.patch
ECO2_SETTINGS := eco/$(ECO2)_settings.tcl
ECO2_RTL = $(patsubst %,$(ECO2_SOURCE)/%,$(RTL))

.PHONY: $(ECO2)-source $(ECO2)-synth $(ECO2)-bench
$(ECO2)-source: $(ECO2_SOURCE)/patched
$(ECO2)-synth: $(ECO2_SYNTH_DIR)/$(TOP).v

$(ECO2_SOURCE)/patched: $(call content,$(ECO2_PATCHES) $(RTL) $(wildcard tb/*) design.json)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb design.json $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCE) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO2_SOURCE) $(ECO2_DIR)/design.json
	touch $@

# PATCHED RTL
$(ECO2_SYNTH_DIR)/$(TOP).v: $(ECO2_SOURCE)/patched $(call content,$(CONSTRAINTS) tools/synth.tcl tools/tools.mk)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO2_SYNTH_DIR) constraints/gen5.sdc "$(PARAMETERS)" $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/synth.log 2>&1
	tail -3 $(ECO2_SYNTH_DIR)/units.rpt

# PATCHED BENCH
$(ECO2)-bench: $(ECO2_SOURCE)/patched
	BUILD_DIR=$(abspath $(ECO2_DIR)/bench) sh $(ECO2_SOURCE)/tb/run.sh

# BENCH ON THE 1.2 RTL
# The bench of this patch must fail on the RTL of the metal fix, which
# returns Tag[9:8] as zero.
ECO2_BENCH_BASE_DIR := $(ECO2_DIR)/bench_base
ECO2_BENCH_BASE_TESTS ?= errors_config

.PHONY: $(ECO2)-bench-base
$(ECO2)-bench-base: $(ECO2_SOURCE)/patched $(ECO_SOURCE)/patched
	rm -rf $(ECO2_BENCH_BASE_DIR)/src
	mkdir -p $(ECO2_BENCH_BASE_DIR)/src
	cp -r $(ECO2_SOURCE)/tb design.json $(ECO2_BENCH_BASE_DIR)/src/
	cp -r $(ECO_SOURCE)/rtl $(ECO2_BENCH_BASE_DIR)/src/
	if ONLY="$(ECO2_BENCH_BASE_TESTS)" BUILD_DIR=$(abspath $(ECO2_BENCH_BASE_DIR)) sh $(ECO2_BENCH_BASE_DIR)/src/tb/run.sh \
	  > $(ECO2_BENCH_BASE_DIR)/runs.log 2>&1; then \
	  echo "ECO BENCH FAIL: the bench of the tag change passes on the RTL of release 1.2"; exit 1; \
	fi
	grep -m 3 "expected" $(ECO2_BENCH_BASE_DIR)/*.log || true
	echo "ECO BENCH PASS: the bench of the tag change fails on the RTL of release 1.2"

# PATCH
# New registers with their cones, cut at the first nets that the routed
# netlist of the metal fix already holds, and the load pins of the registers
# that change. The derivation stops unless exactly the registers below change
# and every register of the start keeps its name.
ECO2_PATCH := $(ECO2_PNR_DIR)/eco_patch.txt
ECO2_CHANGED_REGISTERS := u_cpl/tl_cpl_hdr[23]$$_DFFE_PP_ u_cpl/tl_cpl_hdr[19]$$_DFFE_PP_ u_regs/reg_rdata[0]$$_DFFE_PP_

.PHONY: $(ECO2)-patch $(ECO2)
$(ECO2)-patch: $(ECO2_PATCH)

$(ECO2_PATCH): $(ECO_PNR_DIR)/final.odb $(ECO2_SYNTH_DIR)/$(TOP).v $(call content,flow/eco2_derive.py flow/eco_derive.py eco/$(ECO2)_anchors.txt)
	mkdir -p $(ECO2_PNR_DIR)
	python3 flow/eco2_derive.py --base $(ECO_PNR_DIR)/final.v --base-def $(ECO_PNR_DIR)/final.def \
	  --patched $(ECO2_SYNTH_DIR)/$(TOP).v --lib $(SLOW_LIBS) --anchors eco/$(ECO2)_anchors.txt \
	  --changed '$(word 1,$(ECO2_CHANGED_REGISTERS))' '$(word 2,$(ECO2_CHANGED_REGISTERS))' '$(word 3,$(ECO2_CHANGED_REGISTERS))' \
	  --layout-only 'scan_lockup_latch' --patch $@ --report $(ECO2_PNR_DIR)/eco_patch.rpt > $(ECO2_PNR_DIR)/eco_patch.log
	grep "^registers\|^sinks\|^patch:\|^check" $(ECO2_PNR_DIR)/eco_patch.rpt

# LAYOUT
ECO2_ENV := LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_RESULTS=$(ECO2_PNR_DIR) LAYOUT_CONSTRAINTS=constraints \
  LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_BASE=$(ECO_PNR_DIR) LAYOUT_ECO_PATCH=$(ECO2_PATCH) \
  LAYOUT_ECO_SETTINGS=$(ECO2_SETTINGS) LAYOUT_CHAINS=$(PNR_DIR)/scan_chains.txt LAYOUT_ECO_HOOKS=tools/eco_hooks.tcl

$(ECO2): $(ECO2_PNR_DIR)/final.gds $(ECO2_PNR_DIR)/final.png

# One session places, connects, stitches and routes globally, one for each
# mode repairs hold on the new paths at the fast corner, since several modes
# in one session mix their clock latencies, and the last routes in detail.
ECO2_STAGE := flow/eco2.tcl flow/eco2_place.tcl flow/eco2_hold.tcl flow/eco2_route.tcl

$(ECO2_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/final.odb $(ECO2_PATCH) $(PNR_DIR)/scan_chains.txt \
  $(call content,$(TIMED_INPUTS) $(ECO2_STAGE) $(ECO2_SETTINGS) tools/eco_hooks.tcl)
	$(ECO2_ENV) $(ROUTE_TOOL) -log $(ECO2_PNR_DIR)/eco2_place.log flow/eco2.tcl
	from=eco2_place; for mode in $(PNR_MODES) shift; do \
	  LAYOUT_MODE=$$mode LAYOUT_FROM=$$from LAYOUT_TO=eco2_hold_$$mode $(ECO2_ENV) \
	    $(ROUTE_TOOL) -log $(ECO2_PNR_DIR)/eco2_hold_$$mode.log flow/eco2_hold.tcl || exit 1; \
	  from=eco2_hold_$$mode; \
	done; \
	LAYOUT_FROM=$$from $(ECO2_ENV) $(ROUTE_TOOL) -log $(ECO2_PNR_DIR)/final.log flow/eco2_route.tcl
	pids=""; \
	for mode in $(PNR_MODES) shift; do for corner in slow fast; do \
	  LAYOUT_STAGE=final LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner $(ECO2_ENV) \
	    $(REPORT_TOOL) -log $(ECO2_PNR_DIR)/final_$${mode}_$$corner.log flow/report_timing.tcl > /dev/null & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid; done

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.odb $(call content,flow/gds_merge.py)
	$(PYTHON_EXE) flow/gds_merge.py $(ECO2_PNR_DIR)/final.def $@ > $(ECO2_PNR_DIR)/final_gds.log 2>&1

$(ECO2_PNR_DIR)/final.png: $(ECO2_PNR_DIR)/final.odb $(call content,$(PNR_INPUTS) flow/picture.tcl)
	LAYOUT_PICTURE_DEF=$(ECO2_PNR_DIR)/final.def LAYOUT_PICTURE=$@ $(ECO2_ENV) \
	  $(PICTURE_TOOL) flow/picture.tcl > $(ECO2_PNR_DIR)/final_picture.log 2>&1

# CHANGE AGAINST THE START
$(ECO2_PNR_DIR)/eco_compare.rpt: $(ECO2_PNR_DIR)/final.odb $(call content,flow/eco_compare.py)
	python3 flow/eco_compare.py $(ECO_PNR_DIR)/final.def $(ECO2_PNR_DIR)/final.def --report $@ > /dev/null
	head -3 $@; tail -1 $@

# HAND-OFF VIEWS
ECO2_VIEWS_DIR := $(ECO2_PNR_DIR)/views
ECO2_VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(ECO2_VIEWS_DIR)/$(TOP)_$(mode).sdc)
ECO2_VIEW_MODELS := $(foreach mode,$(MODEL_MODES),$(foreach corner,slow fast,$(ECO2_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))

.PHONY: $(ECO2)-views $(ECO2)-views-update
$(ECO2)-views: $(ECO2_VIEWS_DIR)/$(TOP).lef $(ECO2_VIEW_CONSTRAINTS) $(ECO2_VIEW_MODELS)

$(ECO2_VIEWS_DIR)/$(TOP)_slow.spef: $(ECO2_PNR_DIR)/final.odb $(call content,$(PNR_SETTINGS) flow/extract.tcl)
	mkdir -p $(ECO2_VIEWS_DIR)
	LAYOUT_RESULTS=$(ECO2_PNR_DIR) $(EXTRACT_TOOL) -log $(ECO2_PNR_DIR)/views_extract.log flow/extract.tcl > /dev/null

$(ECO2_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO2_VIEWS_DIR)/$(TOP)_slow.spef $(call content,$(PNR_INPUTS) flow/views.tcl $(wildcard constraints/*.sdc))
	LAYOUT_VIEW=constraints LAYOUT_MODE=$* $(ECO2_ENV) $(PNR_TOOL) -log $(ECO2_PNR_DIR)/views_$*.log flow/views.tcl > /dev/null

$(ECO2_VIEWS_DIR)/$(TOP)_%.lib: $(ECO2_VIEW_CONSTRAINTS) $(call content,$(PNR_INPUTS) flow/views.tcl)
	LAYOUT_VIEW=model LAYOUT_MODE=$(word 1,$(subst _, ,$*)) LAYOUT_CORNER=$(word 2,$(subst _, ,$*)) $(ECO2_ENV) \
	  $(PNR_TOOL) -log $(ECO2_PNR_DIR)/views_$*.log flow/views.tcl > /dev/null

$(ECO2_VIEWS_DIR)/$(TOP).lef: $(ECO2_PNR_DIR)/final.odb $(ECO2_PNR_DIR)/final.gds $(call content,$(PNR_INPUTS) flow/views.tcl)
	mkdir -p $(ECO2_VIEWS_DIR)
	LAYOUT_VIEW=abstract $(ECO2_ENV) $(PNR_TOOL) -log $(ECO2_PNR_DIR)/views_abstract.log flow/views.tcl > /dev/null

# views/1.3 keeps this layout's views, views/1.2 the metal fix's and
# views/1.1 the base's.
$(ECO2)-views-update: $(ECO2)-views
	mkdir -p views/1.3
	cp $(ECO2_VIEWS_DIR)/$(TOP).lef $(ECO2_VIEW_CONSTRAINTS) $(ECO2_VIEW_MODELS) views/1.3/

# EQUIVALENCE
# Equal to the patched RTL, and not proved equal to the RTL of release 1.2
ECO2_EQUIVALENCE_DIR := $(ECO2_DIR)/equivalence

.PHONY: $(ECO2)-equivalence
$(ECO2)-equivalence: $(ECO2_PNR_DIR)/final.odb $(ECO2_SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(EQUIVALENCE) $(ECO2_PNR_DIR)/final.v $(ECO2_SYNTH_DIR)/stages $(ECO2_EQUIVALENCE_DIR)/patched "$(PARAMETERS)" $(ECO2_RTL)
	mkdir -p $(ECO2_EQUIVALENCE_DIR)
	if $(EQUIVALENCE) $(ECO2_PNR_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(ECO2_EQUIVALENCE_DIR)/base "$(PARAMETERS)" $(ECO_RTL) \
	  > $(ECO2_EQUIVALENCE_DIR)/base.log 2>&1; then \
	  echo "ECO EQUIVALENCE FAIL: the ECO netlist proves equal to the RTL of release 1.2"; exit 1; \
	fi
	tail -1 $(ECO2_EQUIVALENCE_DIR)/base.log
	echo "ECO EQUIVALENCE PASS: equal to the patched RTL, not proved equal to the RTL of release 1.2"

# PROJECT CHECKS ON THE ECO LAYOUT
# The RTL checks run on the locked RTL with the four patched files in place.
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_CHANGED_RTL = $(addprefix $(ECO2_SOURCE)/rtl/,cmb_regs.sv cmb_ingress.sv cmb_cpl.sv durban_cmb.sv)

.PHONY: $(ECO2)-checks $(ECO2)-route-check $(ECO2)-check-commit-latency $(ECO2)-check-four-state \
  $(ECO2)-check-doorbell-order $(ECO2)-check-scan-shift $(ECO2)-check-cells $(ECO2)-check-clock-mux
$(ECO2)-checks: $(ECO2)-check-commit-latency $(ECO2)-check-four-state $(ECO2)-check-doorbell-order \
  $(ECO2)-check-scan-shift $(ECO2)-check-cells $(ECO2)-check-clock-mux

$(ECO2)-route-check: $(ECO2_PNR_DIR)/final.odb
	python3 flow/eco2_check.py $(ECO_PNR_DIR)/final.def $(ECO2_PNR_DIR)/final.def --results $(ECO2_PNR_DIR) \
	  --named eco/$(ECO2)_m5_nets.txt --report $(ECO2_PNR_DIR)/eco2_check.rpt
	python3 checks/floorplan_check.py --stage route --chains 16 --chain-list $(ECO2_PNR_DIR)/scan_chains.txt \
	  --spares-used $(ECO2_PNR_DIR)/eco_spares.txt $(ECO2_PNR_DIR)/final.def
	python3 checks/clock_tree_check.py --parasitics routing --work $(ECO2_PNR_DIR)/clock_tree_check_final $(ECO2_PNR_DIR)/final.def

$(ECO2)-check-clock-mux:
	SIMULATE="$(SIMULATE)" OUT=$(ECO2_CHECKS_DIR)/clock_mux sh tests/cases/clock_mux/run.sh

$(ECO2)-check-commit-latency: $(ECO2_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(ECO2_CHECKS_DIR)/commit_latency sh tests/cases/commit_latency/run.sh $(ECO2_CHANGED_RTL)

$(ECO2)-check-four-state: $(ECO2_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(ECO2_CHECKS_DIR)/four_state sh tests/cases/four_state/run.sh $(ECO2_CHANGED_RTL)

$(ECO2)-check-doorbell-order: $(ECO2_SOURCE)/patched
	SIMULATE="$(SIMULATE)" OUT=$(ECO2_CHECKS_DIR)/doorbell_order sh tests/cases/doorbell_order/run.sh $(ECO2_CHANGED_RTL)

$(ECO2)-check-scan-shift: $(ECO2_PNR_DIR)/final.odb
	SIMULATE="$(SIMULATE)" OUT=$(ECO2_CHECKS_DIR)/scan_shift sh tests/cases/scan_shift/run.sh \
	  $(ECO2_PNR_DIR)/final.def $(ECO2_PNR_DIR)/scan_chains.txt

$(ECO2)-check-cells: $(ECO2_PNR_DIR)/final.odb
	python3 tests/cases/cells/cells_check.py --netlist $(ECO2_SYNTH_DIR)/$(TOP).v --def $(ECO2_PNR_DIR)/final.def \
	  --limits signoff/$(TOP).limits.toml --settings flow/settings.tcl

# HAND-OFF VIEW CHECKS
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-$(ECO2)
ECO2_VIEWS_CHECK_DIR := $(ECO2_PNR_DIR)/views_check

.PHONY: $(ECO2)-check-views
$(ECO2)-check-views: $(ECO2)-views
	mkdir -p $(ECO2_VIEWS_CHECK_DIR)
	rm -f $(ECO2_VIEWS_CHECK_DIR)/*.tsv
	for mode in $(VIEW_MODES); do \
	  pids=""; \
	  for corner in slow typical fast; do \
	    VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_RESULT=$(ECO2_VIEWS_CHECK_DIR)/$${mode}_$$corner.tsv \
	      sta -no_init -no_splash -threads 2 -exit flow/views_check.tcl > $(ECO2_VIEWS_CHECK_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || echo "a timer session of $$mode failed"; done; \
	done
	python3 checks/views_slack.py --signoff $(ECO2_SIGNOFF_OUT) --results $(ECO2_VIEWS_CHECK_DIR) --modes "$(VIEW_MODES)"
	python3 checks/model_arcs.py --views $(ECO2_VIEWS_DIR) --limits signoff/$(TOP).limits.toml --modes "$(MODEL_MODES)"

# SIGN-OFF OF THE ECO
.PHONY: $(ECO2)-signoff $(ECO2)-signoff-record
$(ECO2)-signoff: $(ECO2)-source $(ECO2_PNR_DIR)/final.gds $(ECO2_PNR_DIR)/final.png $(ECO2)-views
	signoff run signoff/$(TOP)_$(ECO2).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT)
	$(MAKE) $(ECO2)-route-check $(ECO2)-checks $(ECO2)-check-views $(ECO2)-equivalence $(ECO2)-bench-base

$(ECO2)-signoff-record: $(ECO2)-source $(ECO2_PNR_DIR)/final.gds $(ECO2)-views
	signoff run signoff/$(TOP)_$(ECO2).toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/record-$(ECO2)

# TIMING OF THE CHANGE
# Setup at the slow and hold at the fast corner in every mode, on the layout
# of 1.2 and on the ECO layout, one session at a time
.PHONY: $(ECO2)-timing
$(ECO2)-timing: $(ECO2_PNR_DIR)/final.odb
	for layout in base:$(ECO_PNR_DIR) fix:$(ECO2_PNR_DIR); do for mode in $(PNR_MODES) shift; do for corner in slow fast; do \
	  name=$${layout%%:*}_$${mode}_$$corner; results=$${layout#*:}; \
	  LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner LAYOUT_ECO_REPORT=$(ECO2_PNR_DIR)/timing_$$name.rpt $(ECO2_ENV) \
	    LAYOUT_RESULTS=$$results $(REPORT_TOOL) -log $(ECO2_PNR_DIR)/timing_$$name.log flow/eco2_timing.tcl > /dev/null || exit 1; \
	done; done; done
	python3 flow/eco_timing_table.py $(ECO2_PNR_DIR) "$(PNR_MODES) shift" > $(ECO2_PNR_DIR)/eco_timing.rpt
	cat $(ECO2_PNR_DIR)/eco_timing.rpt
