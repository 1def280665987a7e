# LAYOUT
# Floorplan, placement and a trial clock tree with laypnr, pictures with
# OpenROAD, which reads the DEF because it can't read laypnr's database.
TOP ?= durban_cmb
THREADS ?= 4
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr

PNR_TOOL := laypnr -no_init -threads $(THREADS) -exit
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
PNR_ENV := LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_RESULTS=$(PNR_DIR) LAYOUT_CONSTRAINTS=constraints
PNR_MODES := gen5 gen4

.PHONY: floorplan place cts_trial floorplan_check
floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb floorplan_check
cts_trial: $(PNR_DIR)/4_cts_trial.odb

$(PNR_DIR)/2_floorplan.odb: $(SYNTH_DIR)/$(TOP).v flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_floorplan.odb flow/place.tcl flow/report_timing.tcl $(wildcard constraints/*.sdc)
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/3_place.log flow/place.tcl
	for mode in $(PNR_MODES); do \
	  LAYOUT_STAGE=3_place LAYOUT_MODE=$$mode $(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/3_place_$$mode.log flow/report_timing.tcl; \
	done
	LAYOUT_PICTURE_DEF=$(PNR_DIR)/3_place.def LAYOUT_PICTURE=$(PNR_DIR)/3_place.png $(PNR_ENV) \
	  $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/3_place_picture.log 2>&1
	python3 flow/congestion_map.py $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place_congestion.rpt $(PNR_DIR)/3_place_congestion.png

$(PNR_DIR)/4_cts_trial.odb: $(PNR_DIR)/3_place.odb flow/cts_trial.tcl
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/4_cts_trial.log flow/cts_trial.tcl
	for mode in $(PNR_MODES); do \
	  LAYOUT_STAGE=4_cts_trial LAYOUT_MODE=$$mode $(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/4_cts_trial_$$mode.log flow/report_timing.tcl; \
	done

floorplan_check: $(PNR_DIR)/3_place.odb
	python3 checks/floorplan_check.py --stage floorplan $(PNR_DIR)/2_floorplan.def
	python3 checks/floorplan_check.py --stage place $(PNR_DIR)/3_place.def
