# GATED SYNTHESIS
# Arguments as for SYNTHESIZE. The exclusion file names the registers that
# keep their hold mux.
SYNTHESIZE_GATED_INPUTS := tools/synth_gated.tcl tools/rev2.mk rev2/gate_exclusions.txt
SYNTHESIZE_GATED := CLOCK_GATE_EXCLUSIONS=rev2/gate_exclusions.txt gatesyn tools/synth_gated.tcl
