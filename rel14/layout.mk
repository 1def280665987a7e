# LAYOUT OF RELEASE 1.4
# The stages of the 1.x layout run again, in a make of their own, on the
# netlist of the 1.4 RTL and into the 1.4 build folders. The core keeps the
# 670 rows of 1.3 (LAYOUT_CORE_HEIGHT in um, just under 670 rows of 0.27), and
# every pin takes its shape and place in the 1.3 layout, so the outline, the
# pins and the power grid of 1.3 come back and the block drops into the same
# place at the top.
REL14_LAYOUT_ENV := LAYOUT_PIN_PLACES=rel14/pin_places.txt LAYOUT_CORE_HEIGHT=180.8
REL14_MAKE = $(MAKE) SYNTH_DIR=$(REL14_SYNTH_DIR) PNR_DIR=$(REL14_PNR_DIR) SYNTH_RTL="$(REL14_RTL)" \
  SYNTH_SOURCE=$(REL14_SOURCE)/patched LAYOUT_EXTRA_ENV="$(REL14_LAYOUT_ENV)" LAYOUT_EXTRA_INPUTS=rel14/pin_places.txt

.PHONY: $(REL14)-synth $(REL14)-floorplan $(REL14)-place $(REL14)-place-check $(REL14)-cts $(REL14)-global-route \
  $(REL14)-route $(REL14)-gds $(REL14)-views $(REL14)-route-check
$(REL14)-synth: $(REL14_SOURCE)/patched
	$(REL14_MAKE) $(REL14_SYNTH_DIR)/$(TOP).v

$(REL14)-floorplan: $(REL14_SOURCE)/patched
	$(REL14_MAKE) floorplan

$(REL14)-place: $(REL14_SOURCE)/patched
	$(REL14_MAKE) place

$(REL14)-place-check: $(REL14)-place
	$(REL14_MAKE) place-check CHECK_MODES="gen5 gen4 shift"

$(REL14)-cts: $(REL14_SOURCE)/patched
	$(REL14_MAKE) cts

$(REL14)-global-route: $(REL14_SOURCE)/patched
	$(REL14_MAKE) global_route

$(REL14)-route: $(REL14_SOURCE)/patched
	$(REL14_MAKE) route

$(REL14)-gds: $(REL14)-route
	$(REL14_MAKE) gds

$(REL14)-views: $(REL14)-gds
	$(REL14_MAKE) views

$(REL14)-route-check: $(REL14)-route
	$(REL14_MAKE) route_check

# Targets outside the layout make take the 1.4 netlist from here. Inside it,
# the synthesis rule of the Makefile builds it.
ifneq ($(SYNTH_DIR),$(REL14_SYNTH_DIR))
$(REL14_SYNTH_DIR)/$(TOP).v: $(REL14)-synth
endif

# PIN PLACES OF 1.3
# Written from the routed layout of release 1.3 and committed
.PHONY: $(REL14)-pin-places
$(REL14)-pin-places: $(ECO2_PNR_DIR)/final.def
	python3 flow/pin_order.py $< --places --output rel14/pin_places.txt

# OUTLINE OF 1.3
# The die, rows, tracks, pins and macros of the routed layout of release 1.3,
# which the sign-off's frozen check holds the 1.4 layout to. Written from the
# 1.3 DEF and committed, so that the 1.4 sign-off needs no 1.3 layout.
.PHONY: $(REL14)-outline-reference
$(REL14)-outline-reference: $(ECO2_PNR_DIR)/final.def
	python3 flow/outline_def.py $< --components 'fakeram7_*' --output rel14/outline_1.3.def --generator "make rel14-outline-reference (flow/outline_def.py)"

# EQUIVALENCE
# A netlist of the 1.4 synthesis against the 1.4 RTL. NETLIST names another
# netlist of the same run, such as the routed one.
REL14_EQUIVALENCE_DIR := $(REL14_DIR)/equivalence
REL14_EQUIVALENCE_NETLIST = $(or $(NETLIST),$(REL14_SYNTH_DIR)/$(TOP).v)

.PHONY: $(REL14)-equivalence $(REL14)-equivalence-placed
$(REL14)-equivalence: $(REL14_SOURCE)/patched $(if $(NETLIST),,$(REL14)-synth)
	$(EQUIVALENCE) $(REL14_EQUIVALENCE_NETLIST) $(REL14_SYNTH_DIR)/stages \
	  $(REL14_EQUIVALENCE_DIR)/$(basename $(notdir $(REL14_EQUIVALENCE_NETLIST))) "$(PARAMETERS)" $(REL14_RTL)

$(REL14)-equivalence-placed: $(REL14_SOURCE)/patched
	$(EQUIVALENCE) $(REL14_PNR_DIR)/3_place.v $(REL14_SYNTH_DIR)/stages $(REL14_EQUIVALENCE_DIR)/3_place "$(PARAMETERS)" $(REL14_RTL)

# CONTINUOUS INTEGRATION
.PHONY: ci-$(REL14)-early
ci-$(REL14)-early: $(REL14)-place
	signoff run signoff/$(TOP)_$(REL14).toml --early $(REL14_PNR_DIR)/3_place.def --out $(CI_SIGNOFF)/$(REL14)-early

# SIGN-OFF OF 1.4
# The sign-off, then the project's checks on the 1.4 layout and netlists
REL14_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-$(REL14)

.PHONY: $(REL14)-signoff $(REL14)-checks $(REL14)-signoff-record
$(REL14)-signoff: $(REL14)-source $(REL14)-gds $(REL14)-views
	signoff run signoff/$(TOP)_$(REL14).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REL14_SIGNOFF_OUT)
	$(MAKE) $(REL14)-checks

$(REL14)-checks: $(REL14)-route-check $(REL14)-check-commit-latency $(REL14)-check-four-state $(REL14)-check-doorbell-order
	$(REL14_MAKE) CHECKS_DIR=$(REL14_CHECKS_DIR) check-scan-shift check-cells check-clock-mux
	$(REL14_MAKE) check-views VIEWS_SIGNOFF=$(REL14_SIGNOFF_OUT)
	$(MAKE) $(REL14)-equivalence NETLIST=$(REL14_PNR_DIR)/final.v

$(REL14)-signoff-record: $(REL14)-source $(REL14)-gds $(REL14)-views
	signoff run signoff/$(TOP)_$(REL14).toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(REL14)-record

# views/ keeps the views of release 1.4, and views/1.1 to views/1.3 those of
# the earlier layouts.
.PHONY: $(REL14)-views-update
$(REL14)-views-update: $(REL14)-views
	cp $(REL14_PNR_DIR)/views/$(TOP).lef $(REL14_PNR_DIR)/views/$(TOP)_*.sdc $(REL14_PNR_DIR)/views/$(TOP)_*.lib views/

# CELL CHECK OF THE PLACEMENT
# The cell count, SLVT share and utilization of the placed 1.4 layout, as CI
# runs it
.PHONY: $(REL14)-check-cells-placed
$(REL14)-check-cells-placed: $(REL14)-place
	$(REL14_MAKE) check-cells CELLS_DEF=$(REL14_PNR_DIR)/3_place.def
