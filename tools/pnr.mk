# LAYOUT
# Every stage runs in laypnr and leaves a database and a DEF in PNR_DIR.
# Pictures come from OpenROAD, which reads the DEF because it can't read
# laypnr's database, and the GDS from KLayout.
TOP ?= durban_cmb
THREADS ?= 4
ROUTE_THREADS ?= 8
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
PYTHON_EXE ?= /opt/eda/bin/python

PNR_TOOL := laypnr -no_init -threads $(THREADS) -exit
ROUTE_TOOL := laypnr -no_init -threads $(ROUTE_THREADS) -exit
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
LAYOUT_CONSTRAINTS_DIR ?= constraints
# A layout may add variables and floorplan inputs of its own (2.0: the pin order of 1.3)
LAYOUT_EXTRA_ENV ?=
LAYOUT_EXTRA_INPUTS ?=
PNR_ENV := LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_RESULTS=$(PNR_DIR) LAYOUT_CONSTRAINTS=$(LAYOUT_CONSTRAINTS_DIR) \
  LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_EXTRA_ENV)
PNR_MODES := gen5 gen4
PNR_SETTINGS := flow/settings.tcl

# STAGE INPUTS
# Every stage that runs with PNR_ENV sources the settings and, through them,
# the hooks.
PNR_INPUTS := $(PNR_SETTINGS) tools/layout_hooks.tcl
TIMED_INPUTS := $(PNR_INPUTS) flow/report_timing.tcl $(wildcard constraints/*.sdc)

# Timing reports of one stage in each mode at both corners, one session
# each, side by side: $(call report_modes,STAGE,MODES)
REPORT_TOOL := laypnr -no_init -threads 1 -exit
report_modes = pids=""; \
	for mode in $(2); do for corner in slow fast; do \
	  LAYOUT_STAGE=$(1) LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner $(PNR_ENV) \
	    $(REPORT_TOOL) -log $(PNR_DIR)/$(1)_$${mode}_$$corner.log flow/report_timing.tcl > /dev/null & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid; done

.PHONY: floorplan place cts_trial cts global_route route gds layout floorplan_check clock_tree_check route_check
floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb floorplan_check
cts_trial: $(PNR_DIR)/4_cts_trial.odb
cts: $(PNR_DIR)/4_cts.odb clock_tree_check
global_route: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/final.odb route_check
gds: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png
layout: gds

$(PNR_DIR)/2_floorplan.odb: $(SYNTH_DIR)/$(TOP).v \
  $(call content,$(PNR_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/clock_gates.tcl $(LAYOUT_EXTRA_INPUTS))
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_floorplan.odb \
  $(call content,$(TIMED_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/clock_gates.tcl)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/3_place.log flow/place.tcl
	$(call report_modes,3_place,$(PNR_MODES))
	LAYOUT_PICTURE_DEF=$(PNR_DIR)/3_place.def LAYOUT_PICTURE=$(PNR_DIR)/3_place.png $(PNR_ENV) \
	  $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/3_place_picture.log 2>&1
	python3 flow/congestion_map.py $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place_congestion.rpt $(PNR_DIR)/3_place_congestion.png

$(PNR_DIR)/4_cts_trial.odb: $(PNR_DIR)/3_place.odb $(call content,$(TIMED_INPUTS) flow/cts_trial.tcl flow/scan_stitch.tcl flow/clock_gates.tcl)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/4_cts_trial.log flow/cts_trial.tcl
	$(call report_modes,4_cts_trial,$(PNR_MODES))

# Tree and gen5 repair, then hold in shift and gen4 on the same tree
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb \
  $(call content,$(TIMED_INPUTS) flow/cts.tcl flow/scan_stitch.tcl flow/repair_hold.tcl flow/clock_root.tcl flow/clock_gates.tcl)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/4_1_cts.log flow/cts.tcl
	LAYOUT_MODE=shift LAYOUT_FROM=4_1_cts LAYOUT_TO=4_2_cts_shift $(PNR_ENV) $(PNR_TOOL) \
	  -log $(PNR_DIR)/4_2_cts_shift.log flow/repair_hold.tcl
	LAYOUT_MODE=gen4 LAYOUT_FROM=4_2_cts_shift LAYOUT_TO=4_cts $(PNR_ENV) $(PNR_TOOL) \
	  -log $(PNR_DIR)/4_cts.log flow/repair_hold.tcl
	$(call report_modes,4_cts,$(PNR_MODES) shift)

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb $(call content,$(TIMED_INPUTS) flow/global_route.tcl)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/5_1_grt.log flow/global_route.tcl
	$(call report_modes,5_1_grt,$(PNR_MODES) shift)

# Detailed route, then hold on extracted wires at the fast corner in gen5
# and in shift
$(PNR_DIR)/final.odb: $(PNR_DIR)/5_1_grt.odb $(call content,$(TIMED_INPUTS) flow/detail_route.tcl flow/route_hold.tcl)
	$(PNR_ENV) $(ROUTE_TOOL) -log $(PNR_DIR)/5_2_route.log flow/detail_route.tcl
	LAYOUT_MODE=gen5 LAYOUT_CORNER=fast LAYOUT_FROM=5_2_route LAYOUT_TO=5_3_hold $(PNR_ENV) $(ROUTE_TOOL) \
	  -log $(PNR_DIR)/5_3_hold.log flow/route_hold.tcl
	LAYOUT_MODE=shift LAYOUT_CORNER=fast LAYOUT_FROM=5_3_hold LAYOUT_TO=final $(PNR_ENV) $(ROUTE_TOOL) \
	  -log $(PNR_DIR)/final.log flow/route_hold.tcl
	$(call report_modes,final,$(PNR_MODES) shift)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(call content,flow/gds_merge.py)
	$(PYTHON_EXE) flow/gds_merge.py $(PNR_DIR)/final.def $@ > $(PNR_DIR)/final_gds.log 2>&1

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb $(call content,$(PNR_INPUTS) flow/picture.tcl)
	LAYOUT_PICTURE_DEF=$(PNR_DIR)/final.def LAYOUT_PICTURE=$@ $(PNR_ENV) \
	  $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1

CLOCK_TREE_CHECK_FLAGS ?=

floorplan_check: $(PNR_DIR)/3_place.odb
	python3 checks/floorplan_check.py --stage floorplan $(PNR_DIR)/2_floorplan.def
	python3 checks/floorplan_check.py --stage place --chains 16 --chain-list $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/3_place.def

clock_tree_check: $(PNR_DIR)/4_cts.odb
	python3 checks/clock_tree_check.py $(CLOCK_TREE_CHECK_FLAGS) --work $(PNR_DIR)/clock_tree_check $(PNR_DIR)/4_cts.def

route_check: $(PNR_DIR)/final.odb
	python3 checks/floorplan_check.py --stage route --chains 16 --chain-list $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/final.def
	python3 checks/clock_tree_check.py $(CLOCK_TREE_CHECK_FLAGS) --parasitics routing --work $(PNR_DIR)/clock_tree_check_final $(PNR_DIR)/final.def

# HAND-OFF VIEWS
# The parasitics come from OpenROAD's extraction in openroad, from the DEF, as
# sign-off extracts them. laypnr's own extraction gave 207.6 pF of wire on
# final-2 against 194.4 pF (nets 12.7% apart at the median), and the hand-off
# SPEF must be the one that sign-off times. The constraints of each mode at
# each corner are written in openroad too, from the DEF, each in a session
# that loads that corner alone: in laypnr the arrival helper of the SDC works
# from reported arrivals and took another reference register than the
# sign-off (gen4 at SS, 1.067 ps apart). The other views are written in
# laypnr: a timing model for each rate mode at the slow and the fast corner,
# each in a session of its own, and the abstract, netlist and GDS.
VIEWS_DIR = $(PNR_DIR)/views
VIEW_MODES := gen5 gen4 shift
VIEW_CORNERS := slow typical fast
MODEL_MODES := gen5 gen4
EXTRACT_TOOL := openroad -no_init -threads $(THREADS) -exit
VIEW_SDC_TOOL := openroad -no_init -threads $(THREADS) -exit
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_MODELS := $(foreach mode,$(MODEL_MODES),$(foreach corner,slow fast,$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_CONSTRAINTS) $(VIEW_MODELS)
	ls -l $(VIEWS_DIR)/$(TOP).* $(VIEWS_DIR)/$(TOP)_*
	grep -m1 -E '^ *SIZE ' $(VIEWS_DIR)/$(TOP).lef
	echo "LEF pins: $$(grep -c -E '^ *PIN ' $(VIEWS_DIR)/$(TOP).lef)"

$(VIEWS_DIR)/$(TOP)_slow.spef: $(PNR_DIR)/final.odb $(call content,$(PNR_SETTINGS) flow/extract.tcl)
	mkdir -p $(VIEWS_DIR)
	LAYOUT_RESULTS=$(PNR_DIR) $(EXTRACT_TOOL) -log $(PNR_DIR)/views_extract.log flow/extract.tcl > /dev/null

# The constraints of MODE at CORNER, from $(TOP)_MODE_CORNER.sdc
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_slow.spef $(call content,$(PNR_SETTINGS) flow/views.tcl $(wildcard constraints/*.sdc))
	LAYOUT_VIEW=constraints LAYOUT_MODE=$(word 1,$(subst _, ,$*)) LAYOUT_CORNER=$(word 2,$(subst _, ,$*)) \
	  LAYOUT_RESULTS=$(PNR_DIR) LAYOUT_CONSTRAINTS=$(LAYOUT_CONSTRAINTS_DIR) \
	  $(VIEW_SDC_TOOL) -log $(PNR_DIR)/views_$*_sdc.log flow/views.tcl > /dev/null

# Each model reads the constraints of its mode and corner.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.sdc $(call content,$(PNR_INPUTS) flow/views.tcl)
	LAYOUT_VIEW=model LAYOUT_MODE=$(word 1,$(subst _, ,$*)) LAYOUT_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_ENV) \
	  $(PNR_TOOL) -log $(PNR_DIR)/views_$*.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds $(call content,$(PNR_INPUTS) flow/views.tcl)
	mkdir -p $(VIEWS_DIR)
	LAYOUT_VIEW=abstract $(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/views_abstract.log flow/views.tcl > /dev/null

# The committed copies of release 1.1 (views/1.1), written at the commit that
# the README names for the 1.x layouts; views/ takes those of 1.4 (make
# rel14-views-update)
.PHONY: views-update
views-update: views
	mkdir -p views/1.1
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEW_CONSTRAINTS) $(VIEW_MODELS) views/1.1/
