# EQUIVALENCE OF RELEASE 2.0
# A netlist of the gated synthesis is proved against the 2.0 RTL with the
# hints of the same synthesis run, which cover the inferred clock gates.
# NETLIST names another netlist of that run, such as the placed or routed one
# (make rev2-equivalence NETLIST=build/rev2/pnr/3_place.v). Each netlist gets
# a work folder named after it.
REV2_EQUIVALENCE_DIR := $(REV2_DIR)/equivalence
REV2_EQUIVALENCE_NETLIST = $(or $(NETLIST),$(REV2_SYNTH_DIR)/$(TOP).v)
REV2_HINTS := $(REV2_SYNTH_DIR)/hints

.PHONY: $(REV2)-equivalence
$(REV2)-equivalence: $(REV2_SOURCE)/patched $(if $(NETLIST),,$(REV2)-synth)
	$(EQUIVALENCE) $(REV2_EQUIVALENCE_NETLIST) $(REV2_HINTS) \
	  $(REV2_EQUIVALENCE_DIR)/$(basename $(notdir $(REV2_EQUIVALENCE_NETLIST))) "$(PARAMETERS)" $(REV2_RTL)

# The placed netlist, as CI proves it after its placement step
.PHONY: $(REV2)-equivalence-placed
$(REV2)-equivalence-placed: $(REV2_SOURCE)/patched
	$(EQUIVALENCE) $(REV2_PNR_DIR)/3_place.v $(REV2_HINTS) $(REV2_EQUIVALENCE_DIR)/3_place "$(PARAMETERS)" $(REV2_RTL)

# CUT GATE ENABLE
# The proof must not answer equal on a copy of the netlist in which one
# inferred gate's enable is tied high. Not equal and no answer both pass this
# target. A proof that ends without writing its report, or refuses its inputs,
# fails it, because the checker never judged the copy.
REV2_FAULT_DIR := $(REV2_EQUIVALENCE_DIR)/gate_enable_cut
REV2_FAULT_GATE ?=

.PHONY: $(REV2)-equivalence-fault
$(REV2)-equivalence-fault: $(REV2_SOURCE)/patched $(if $(NETLIST),,$(REV2)-synth)
	rm -rf $(REV2_FAULT_DIR)
	mkdir -p $(REV2_FAULT_DIR)
	python3 tests/cases/gate_enable_cut/cut_enable.py $(REV2_EQUIVALENCE_NETLIST) $(REV2_FAULT_DIR)/cut.v \
	  $(if $(REV2_FAULT_GATE),--gate '$(REV2_FAULT_GATE)')
	status=0; \
	$(EQUIVALENCE) $(REV2_FAULT_DIR)/cut.v $(REV2_HINTS) $(REV2_FAULT_DIR)/proof "$(PARAMETERS)" $(REV2_RTL) \
	  > $(REV2_FAULT_DIR)/proof.log 2>&1 || status=$$?; \
	cat $(REV2_FAULT_DIR)/proof.log; \
	if [ ! -f $(REV2_FAULT_DIR)/proof/report.json ]; then \
	  echo "GATE ENABLE CUT FAIL: the proof of the cut copy did not run (exit $$status)"; exit 1; \
	fi; \
	case $$status in \
	  0) echo "GATE ENABLE CUT FAIL: the cut copy proves equal to the RTL"; exit 1 ;; \
	  1) echo "GATE ENABLE CUT PASS: the cut copy is not equal to the RTL" ;; \
	  2) echo "GATE ENABLE CUT PASS: no answer on the cut copy, so it is not proved equal" ;; \
	  *) echo "GATE ENABLE CUT FAIL: the proof refused the cut copy or its job (exit $$status)"; exit 1 ;; \
	esac
