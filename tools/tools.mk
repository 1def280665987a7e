# THREADS
THREADS := 4

# LIBRARIES
# Slow corner of every threshold, RVT first so that its units (ps, fF) hold, and
# the SRAM views (ns, pF) last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram7_256x256.lib \
  $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
export SLOW_LIBS

# SYNTHESIS
# Arguments: output folder, SDC, parameters as name-value pairs, sources.
SYNTHESIZE := gatesyn tools/synth.tcl

# EQUIVALENCE
# Arguments: netlist, synthesis stages, work folder, parameters, sources.
EQUIVALENCE := sh tools/equivalence.sh
EQUIVALENCE_BUDGET_S := 3600
export EQUIVALENCE_BUDGET_S THREADS

.PHONY: eqcheck
eqcheck: equivalence

# SIMULATION
SIMULATE := poppy sim
