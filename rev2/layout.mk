# LAYOUT OF RELEASE 2.0
# The stages of the 1.x layout run again, in a make of their own, on the
# gated netlist and into the 2.0 build folders. The flow's shift sessions
# read a shift mode of their own (rev2/shift_flow.sdc), which holds scan_en
# high at the scan flops only, because the timer passes no clock edge through
# a clock gate whose test enable is held high. The hand-off views and the
# sign-off read the committed shift constraints.
REV2_CONSTRAINTS := $(REV2_DIR)/constraints
REV2_MAKE = $(MAKE) SYNTH_DIR=$(REV2_SYNTH_DIR) PNR_DIR=$(REV2_PNR_DIR) SYNTH_RTL="$(REV2_RTL)" \
  SYNTH_COMMAND="$(SYNTHESIZE_GATED)" SYNTH_INPUTS="$(SYNTHESIZE_GATED_INPUTS)" SYNTH_SOURCE=$(REV2_SOURCE)/patched \
  LAYOUT_CONSTRAINTS_DIR=$(REV2_CONSTRAINTS) CLOCK_TREE_CHECK_FLAGS=--require-gates \
  LAYOUT_EXTRA_ENV="LAYOUT_PIN_ORDER=rev2/pin_order.txt LAYOUT_SHIFT_HOLD_MARGIN=10" LAYOUT_EXTRA_INPUTS=rev2/pin_order.txt

.PHONY: $(REV2)-synth $(REV2)-constraints $(REV2)-floorplan $(REV2)-place $(REV2)-place-check $(REV2)-cts-trial \
  $(REV2)-cts $(REV2)-global-route $(REV2)-route
$(REV2)-synth: $(REV2_SOURCE)/patched
	$(REV2_MAKE) $(REV2_SYNTH_DIR)/$(TOP).v

$(REV2)-constraints: $(REV2_CONSTRAINTS)/shift.sdc

$(REV2_CONSTRAINTS)/shift.sdc: $(call content,$(CONSTRAINTS) rev2/shift_flow.sdc)
	rm -rf $(REV2_CONSTRAINTS)
	mkdir -p $(REV2_CONSTRAINTS)
	cp constraints/*.sdc $(REV2_CONSTRAINTS)/
	cp rev2/shift_flow.sdc $(REV2_CONSTRAINTS)/shift.sdc

$(REV2)-floorplan: $(REV2_SOURCE)/patched $(REV2)-constraints
	$(REV2_MAKE) floorplan

$(REV2)-place: $(REV2_SOURCE)/patched $(REV2)-constraints
	$(REV2_MAKE) place

$(REV2)-cts-trial: $(REV2_SOURCE)/patched $(REV2)-constraints
	$(REV2_MAKE) cts_trial

$(REV2)-cts: $(REV2_SOURCE)/patched $(REV2)-constraints
	$(REV2_MAKE) cts

$(REV2)-global-route: $(REV2_SOURCE)/patched $(REV2)-constraints
	$(REV2_MAKE) global_route

$(REV2)-route: $(REV2_SOURCE)/patched $(REV2)-constraints
	$(REV2_MAKE) route

# Every mode, shift included, with the flow's constraints
$(REV2)-place-check: $(REV2)-place
	$(REV2_MAKE) place-check CHECK_MODES="gen5 gen4 shift"

# Targets outside the layout make take the gated netlist from here. Inside
# it, the synthesis rule of the Makefile builds it.
ifneq ($(SYNTH_DIR),$(REV2_SYNTH_DIR))
$(REV2_SYNTH_DIR)/$(TOP).v: $(REV2)-synth
endif

# CONTINUOUS INTEGRATION
# The 2.0 flow through placement with its floorplan, scan and constraint
# checks in every mode, the early sign-off of the placed layout, and the
# four-state run of the gated netlist with its fault
.PHONY: ci-$(REV2)-early
ci-$(REV2)-early: $(REV2)-place
	signoff run signoff/$(TOP)_$(REV2).toml --early $(REV2_PNR_DIR)/3_place.def --out $(CI_SIGNOFF)/$(REV2)-early

# HAND-OFF VIEWS
# Written from the routed 2.0 layout with the committed constraints of every
# mode, as for 1.x, so the shift view is the sign-off's.
REV2_VIEWS_MAKE = $(MAKE) SYNTH_DIR=$(REV2_SYNTH_DIR) PNR_DIR=$(REV2_PNR_DIR) SYNTH_RTL="$(REV2_RTL)" \
  SYNTH_COMMAND="$(SYNTHESIZE_GATED)" SYNTH_INPUTS="$(SYNTHESIZE_GATED_INPUTS)" SYNTH_SOURCE=$(REV2_SOURCE)/patched \
  LAYOUT_CONSTRAINTS_DIR=constraints LAYOUT_EXTRA_ENV=LAYOUT_PIN_ORDER=rev2/pin_order.txt \
  LAYOUT_EXTRA_INPUTS=rev2/pin_order.txt

.PHONY: $(REV2)-gds $(REV2)-views $(REV2)-route-check
$(REV2)-gds: $(REV2)-route
	$(REV2_MAKE) gds

$(REV2)-views: $(REV2)-gds
	$(REV2_VIEWS_MAKE) views

$(REV2)-route-check: $(REV2)-route
	$(REV2_MAKE) route_check

# SIGN-OFF OF 2.0
# The sign-off, then the project's checks on the 2.0 layout and netlists
REV2_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-$(REV2)

.PHONY: $(REV2)-signoff $(REV2)-checks
$(REV2)-signoff: $(REV2)-source $(REV2)-gds $(REV2)-views
	signoff run signoff/$(TOP)_$(REV2).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV2_SIGNOFF_OUT)
	$(MAKE) $(REV2)-checks

$(REV2)-checks: $(REV2)-route-check $(REV2)-check-commit-latency $(REV2)-check-four-state $(REV2)-check-doorbell-order \
  $(REV2)-check-four-state-netlist
	$(REV2_MAKE) CHECKS_DIR=$(REV2_DIR)/checks check-scan-shift check-cells check-clock-mux
	$(MAKE) $(REV2)-equivalence NETLIST=$(REV2_PNR_DIR)/final.v
