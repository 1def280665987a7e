# FOUR-STATE NETLIST RUNS
# The gated netlists of 2.0 from unknown state with the kit's cell models: no
# control output and no clock gate latch may be unknown after reset. The
# routed netlist is checked once the layout has written it, and its absence
# fails the target.
REV2_FOUR_STATE_DIR := $(REV2_DIR)/checks/four_state_netlist
REV2_ROUTED_NETLIST ?= $(REV2_PNR_DIR)/final.v
FOUR_STATE_NETLIST := tests/cases/four_state_netlist

.PHONY: $(REV2)-check-four-state-netlist $(REV2)-check-four-state-synth $(REV2)-check-four-state-netlist-fault
$(REV2)-check-four-state-synth: $(REV2_SYNTH_DIR)/$(TOP).v
	SIMULATE="$(SIMULATE)" OUT=$(REV2_FOUR_STATE_DIR)/synth sh $(FOUR_STATE_NETLIST)/run.sh $(REV2_SYNTH_DIR)/$(TOP).v

$(REV2)-check-four-state-netlist: $(REV2_SYNTH_DIR)/$(TOP).v
	SIMULATE="$(SIMULATE)" OUT=$(REV2_FOUR_STATE_DIR)/synth sh $(FOUR_STATE_NETLIST)/run.sh $(REV2_SYNTH_DIR)/$(TOP).v
	@test -f $(REV2_ROUTED_NETLIST) || \
	  { echo "FOUR STATE NETLIST FAIL $(REV2_ROUTED_NETLIST): the routed netlist is missing"; exit 1; }
	SIMULATE="$(SIMULATE)" OUT=$(REV2_FOUR_STATE_DIR)/routed sh $(FOUR_STATE_NETLIST)/run.sh $(REV2_ROUTED_NETLIST)

# ENABLE FAULT
# A copy of the synthesized netlist in which one gate's enable comes from a
# register without reset. The run must fail, and on that gate's latch.
REV2_FOUR_STATE_FAULT_NETLIST ?= $(REV2_SYNTH_DIR)/$(TOP).v
REV2_FOUR_STATE_FAULT_DIR := $(REV2_FOUR_STATE_DIR)/fault

$(REV2)-check-four-state-netlist-fault: $(REV2_FOUR_STATE_FAULT_NETLIST)
	rm -rf $(REV2_FOUR_STATE_FAULT_DIR)
	mkdir -p $(REV2_FOUR_STATE_FAULT_DIR)
	python3 $(FOUR_STATE_NETLIST)/enable_fault.py --netlist $(REV2_FOUR_STATE_FAULT_NETLIST) \
	  --output $(REV2_FOUR_STATE_FAULT_DIR)/$(TOP).v --victim $(REV2_FOUR_STATE_FAULT_DIR)/gate.txt
	if SIMULATE="$(SIMULATE)" OUT=$(REV2_FOUR_STATE_FAULT_DIR)/run sh $(FOUR_STATE_NETLIST)/run.sh $(REV2_FOUR_STATE_FAULT_DIR)/$(TOP).v \
	  > $(REV2_FOUR_STATE_FAULT_DIR)/run.log 2>&1; then \
	  cat $(REV2_FOUR_STATE_FAULT_DIR)/run.log; \
	  echo "FOUR STATE NETLIST FAULT FAIL: the check passes the netlist with the faulty enable"; exit 1; \
	fi
	grep -E "^(ERROR|FOUR STATE)" $(REV2_FOUR_STATE_FAULT_DIR)/run.log
	grep -qF "ERROR clock gate $$(cat $(REV2_FOUR_STATE_FAULT_DIR)/gate.txt) latch unknown" $(REV2_FOUR_STATE_FAULT_DIR)/run.log || \
	  { echo "FOUR STATE NETLIST FAULT FAIL: the check failed, but not on the latch of the changed gate"; exit 1; }
	echo "FOUR STATE NETLIST FAULT PASS: the check fails on the copy with the faulty enable"
