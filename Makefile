SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := rel14-synth

# DESIGN
TOP := durban_cmb
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
PARAMETERS ?=

BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
EQUIVALENCE_DIR := $(BUILD)/equivalence

# CONTENT STAMPS
# A stage depends on a hash of each source, build/content/PATH.sha256, and
# not on the source, so a checkout that is newer than a restored build folder
# rebuilds nothing. $(call content,FILES) gives the stamps and adds the files
# to those that are hashed when make starts.
CONTENT_DIR := $(BUILD)/content
CONTENT_SOURCES :=
content = $(eval CONTENT_SOURCES += $(1))$(patsubst %,$(CONTENT_DIR)/%.sha256,$(1))

# TOOLS AND LAYOUT RULES
include tools/tools.mk
include tools/pnr.mk
-include model/model.mk
include tests/cases/checks.mk
include eco/eco.mk
include eco/eco2.mk
include tools/rev2.mk
include rev2/rev2.mk
-include rev2/layout.mk
-include rev2/checks.mk
-include rev2/equivalence.mk
include rel14/rel14.mk
include rel14/layout.mk

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# A build of another release sets the sources, the command and its inputs,
# and the source copy that it needs first.
SYNTH_RTL ?= $(RTL)
SYNTH_COMMAND ?= $(SYNTHESIZE)
SYNTH_INPUTS ?= tools/synth.tcl tools/tools.mk
SYNTH_SOURCE ?=

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_SOURCE) $(call content,$(SYNTH_RTL) $(CONSTRAINTS) $(SYNTH_INPUTS) design.json)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) $(SYNTH_DIR) constraints/gen5.sdc "$(PARAMETERS)" $(SYNTH_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.rpt

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL.
EQUIVALENCE_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/3_place.v) $(SYNTH_DIR)/$(TOP).v)

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/$(TOP).v
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR) "$(PARAMETERS)" $(RTL)

# TESTBENCH
.PHONY: bench
bench:
	sh tb/run.sh

# SIGN-OFF
# The design is release 1.4 (rel14/). make signoff builds its layout and
# hand-off views, runs the sign-off command on them with the release bars,
# then the project's own checks on the 1.4 layout and netlists. The views are
# built first, because the sign-off holds the committed copies equal to them.
# The sign-off's record check holds the run's main figures within 2% of
# runs/signoff.csv. After a change that moves them, the rows are written anew
# by a sign-off run of its own with --record and without --release (the
# command refuses both together), over the checks that give the figures
# (make signoff-record), and committed before the release run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release
RECORD_CHECKS := bench,size,placement,slack,power,exceptions,constrained,routing

.PHONY: signoff signoff-record
signoff:
	$(MAKE) $(REL14)-gds
	$(MAKE) $(REL14)-views
	$(MAKE) $(REL14)-signoff

signoff-record:
	$(MAKE) $(REL14)-signoff-record

# RELEASES 1.1 TO 1.3
# The base layout of 1.1 (the flow on rtl/ into build/pnr), metal fix 1 of
# 1.2 (eco/eco.mk) and the ECO of 1.3 (eco/eco2.mk) are outside make signoff
# and CI. Their rules run at commit 379871b, where make signoff built and
# signed off all three beside 1.4: later commits write the hand-off
# constraints one file for each mode and corner, and the committed views of
# 1.1 to 1.3 hold one for each mode.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

.PHONY: early signoff-base signoff-base-record
early: $(PNR_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/3_place.def

signoff-base: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png views
	signoff run signoff/$(TOP).toml -D synthesis=$(SYNTH_DIR) -D layout=$(PNR_DIR) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(MAKE) route_check checks check-clock-mux check-views VIEWS_SIGNOFF=$(SIGNOFF_OUT)

signoff-base-record: $(PNR_DIR)/final.gds views
	signoff run signoff/$(TOP).toml --only $(RECORD_CHECKS) --record -D synthesis=$(SYNTH_DIR) -D layout=$(PNR_DIR) \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record

# CONSTRAINT AND LAYOUT CHECK OF THE PLACEMENT
# Fails on an unclocked register, an unconstrained endpoint, a constraint that
# matches nothing, a macro outside the die or on another, or a supply pin on no
# net, in both rate modes.
CHECK_STAGE ?= 3_place
CHECK_MODES ?= gen5 gen4

.PHONY: place-check
place-check: $(PNR_DIR)/$(CHECK_STAGE).odb
	for mode in $(CHECK_MODES); do \
	  log=$(PNR_DIR)/$(CHECK_STAGE)_$${mode}_check.log; \
	  LAYOUT_STAGE=$(CHECK_STAGE) LAYOUT_MODE=$$mode $(PNR_ENV) $(PNR_TOOL) -log $$log flow/check_constraints.tcl > /dev/null; \
	  if grep -E "not found|does nothing" $$log; then echo "constraints of $$mode match nothing there"; exit 1; fi; \
	  echo "$$mode: clean"; \
	done

# CLOCK MUX BENCH
.PHONY: check-clock-mux
check-clock-mux:
	SIMULATE="$(SIMULATE)" sh tests/cases/clock_mux/run.sh

# HAND-OFF VIEW CHECKS
# The hand-off constraints of each mode and corner are read with the hand-off
# netlist and SPEF in a fresh timer, one session for each, and must give the
# worst setup and hold slack of the sign-off run in VIEWS_SIGNOFF within 1 ps.
# That run must be of the same layout. The timing models' port arcs are held to
# the port budgets of the limits.
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
VIEWS_CHECK_DIR := $(PNR_DIR)/views_check

.PHONY: check-views check-view-slack check-model-arcs
check-views: check-view-slack check-model-arcs

check-view-slack: $(VIEWS_DIR)/$(TOP).lef $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/*.tsv
	for mode in $(VIEW_MODES); do \
	  pids=""; \
	  for corner in slow typical fast; do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_RESULT=$(VIEWS_CHECK_DIR)/$${mode}_$$corner.tsv \
	      sta -no_init -no_splash -threads 2 -exit flow/views_check.tcl > $(VIEWS_CHECK_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || echo "a timer session of $$mode failed"; done; \
	done
	python3 checks/views_slack.py --signoff $(VIEWS_SIGNOFF) --results $(VIEWS_CHECK_DIR) --modes "$(VIEW_MODES)"

check-model-arcs: $(VIEW_MODELS)
	python3 checks/model_arcs.py --views $(VIEWS_DIR) --limits signoff/$(TOP).limits.toml --modes "$(MODEL_MODES)"

# CONTINUOUS INTEGRATION
# Four lanes run side by side: the 1.4 function checks (the sign-off's lock,
# design, bench, coverage and mutant checks, the revision patch, the bench on
# the RTL of 1.3 and the clock mux bench), the 1.4 RTL checks, the 1.4 layout
# steps through placement, and the layout steps of the stopped 2.0 trial.
# Each step runs even when an earlier one failed; the last line counts them.
CI_SIGNOFF := $(BUILD)/signoff/ci
CI_STEPS := ci-function,$(REL14)-revision-check,$(REL14)-bench-base,check-clock-mux \
  $(REL14)-check-async-inputs,check-async-inputs-cases,$(REL14)-check-async-inputs-base,$(REL14)-check-async-inputs-fault,$(REL14)-check-commit-latency,$(REL14)-check-doorbell-order,$(REL14)-check-four-state \
  $(REL14)-place,$(REL14)-place-check,$(REL14)-equivalence-placed,ci-$(REL14)-early,$(REL14)-check-cells-placed \
  ci-$(REV2),$(REV2)-place,$(REV2)-place-check,$(REV2)-equivalence-placed,ci-$(REV2)-early,$(REV2)-check-four-state-synth,$(REV2)-check-four-state-netlist-fault

.PHONY: ci ci-function
# The patched source copies are written first, one after the other, because
# steps of several lanes read the same copy and each would write it again.
# The copy of 1.3 is the RTL that the repair checks must fail on.
ci:
	$(MAKE) $(ECO2)-source $(REV2)-source $(REL14)-source || true
	bash checks/ci_steps.sh $(CI_STEPS)

ci-function: $(REL14_SOURCE)/patched
	signoff run signoff/$(TOP)_$(REL14).toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_SIGNOFF)/function

# The function checks of 1.1 to 1.3, outside CI (see RELEASES 1.1 TO 1.3):
# the base configuration's, and the bench of each patch on its patched RTL
# and on the RTL before it, where it must fail
.PHONY: ci-base-function ci-early ci-$(ECO) ci-$(ECO2)
ci-base-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_SIGNOFF)/base-function

ci-$(ECO): $(ECO_SOURCE)/patched
	signoff run signoff/$(TOP)_$(ECO).toml --only lock,design,bench -j 6 --out $(CI_SIGNOFF)/$(ECO)
	$(MAKE) $(ECO)-bench-base

ci-$(ECO2): $(ECO2_SOURCE)/patched
	signoff run signoff/$(TOP)_$(ECO2).toml --only lock,design,bench -j 6 --out $(CI_SIGNOFF)/$(ECO2)
	$(MAKE) $(ECO2)-bench-base

ci-early: $(PNR_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/3_place.def --out $(CI_SIGNOFF)/early

# OUTLINE PICTURE AND PIN TABLE
# Drawn from the routed DEF alone, so a layout copied without its database
# serves too (make outline-picture PNR_DIR=...).
PLATFORM_LEFS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)

.PHONY: outline-picture pin-table
outline-picture: $(PNR_DIR)/outline.png
pin-table: $(PNR_DIR)/pins.csv

$(PNR_DIR)/outline.png: $(PNR_DIR)/final.def $(call content,flow/outline_picture.py flow/pin_table.py)
	$(PYTHON_EXE) flow/outline_picture.py $< $@ --lef $(PLATFORM_LEFS)

$(PNR_DIR)/pins.csv: $(PNR_DIR)/final.def $(call content,flow/pin_table.py)
	python3 flow/pin_table.py $< --csv $@ --summary $(PNR_DIR)/pins_summary.rst

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIVALENCE_DIR) $(CONTENT_DIR)

# SOURCE HASHES
# Only the stamps whose hash differs from the source are rewritten, so they
# are the only ones dated after the stages that read them. A missing stamp
# takes its source's date, so that a build folder made before the stamps is
# judged once by dates and not rebuilt whole. A missing source is listed as
# changed, so that its stamp rule fails.
CONTENT_SOURCES := $(sort $(CONTENT_SOURCES))
CONTENT_CHANGED := $(shell for file in $(CONTENT_SOURCES); do [ -f $$file ] || echo $$file; done; \
  { sha256sum $(CONTENT_SOURCES) 2> /dev/null || true; } | while read -r sum file; do \
  stored=; { read -r stored < $(CONTENT_DIR)/$$file.sha256; } 2> /dev/null || true; \
  [ "$$stored" = "$$sum" ] || echo $$file; \
  done)

.PHONY: content-changed
content-changed:
$(patsubst %,$(CONTENT_DIR)/%.sha256,$(CONTENT_CHANGED)): content-changed

$(CONTENT_DIR)/%.sha256:
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $* | cut -d ' ' -f 1); \
	if [ ! -f $@ ]; then echo $$sum > $@; touch -r $* $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo "$*: content changed"; echo $$sum > $@; fi
