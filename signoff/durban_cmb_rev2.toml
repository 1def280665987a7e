include = ["signoff/durban_cmb.limits.toml", "signoff/durban_cmb.common.toml"]
name = "durban_cmb-rev2"
design = "build/rev2/design.json"
patience = 3

[vars]
synthesis = "build/rev2/synth"
layout = "build/rev2/pnr"

[files]
synth = "$synthesis/durban_cmb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# PORTS AGAINST 1.3
# The outline is derived again from the gated netlist, so pins move with the
# edges. The ports, their sides and their order stay those of the routed
# layout of release 1.3.
[frozen]
start = "build/eco2/pnr/final.def"
keep = ["ports", "pin_order"]

# POWER AND AREA
# clock_power_mw: 60% of 11.15 mW, the clock network power of the 1.3 ECO
# layout in the power check of run baseline-power, whose total equals the
# 94.77 mW of signoff-eco2. die_area_um2: the outline of the gated netlist
# of synth-rev2-2 at 53% (289.062 x 182.250 um, 52,681.5 um2), against
# 54,410.2 um2 for 1.3.
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "clock_power_mw"
max = 6.69

[[goal]]
figure = "cell_area_um2"
max = 15900

[[goal]]
figure = "die_area_um2"
max = 52700

# FAULTS
# The command checks run on the locked RTL with the four files that the
# patches change, and the bench on the 2.0 copy, which make writes again from
# rtl/ and the patches.
[[fault]]
name = "four_state_wlast_reset"
patch = "tests/faults/four_state_wlast_reset.patch"
command = "make rev2-check-four-state"
says = "FOUR STATE FAIL"

[[fault]]
name = "commit_late_full_write"
patch = "tests/faults/commit_late_full_write.patch"
command = "make rev2-check-commit-latency"
says = "COMMIT LATENCY FAIL"

[[fault]]
name = "clock_mux_no_dead_time"
patch = "tests/faults/clock_mux_no_dead_time.patch"
command = "make check-clock-mux"
says = "CLOCK MUX FAIL"

[[fault]]
name = "flush_error_clears_dirty"
patch = "tests/faults/flush_error_clears_dirty.patch"
build = "make -B rev2-source"
fails = "bench:run/test=flush_gen5"

[[fault]]
name = "doorbell_no_wait"
patch = "tests/faults/doorbell_no_wait.patch"
command = "make rev2-check-doorbell-order"
says = "DOORBELL ORDER FAIL"

# Tag[9:8] exists only in the tag change's RTL patch, so these faults change
# that patch and make writes the 2.0 copy again. Leaving the whole patch out,
# as the ECO's own fault does, stops the revision patch from applying, so each
# fault here breaks one path of the upper tag bits instead.
[[fault]]
name = "tag_high_bypass_zero"
patch = "tests/faults/tag_high_bypass_zero.patch"
build = "make -B rev2-source"
fails = "bench:run/test=errors_config"

[[fault]]
name = "tag_high_skid_not_held"
patch = "tests/faults/tag_high_skid_not_held.patch"
build = "make -B rev2-source"
fails = "bench:run/test=errors_config"

[[fault]]
name = "tag_high_queue_slot"
patch = "tests/faults/tag_high_queue_slot.patch"
build = "make -B rev2-source"
fails = "bench:run/test=errors_config"

# RESET CROSSING AND FLUSH STATE
# Releases 1.1 to 1.3 and the 2.0 layout hold the flush engine's RTL of 1.3,
# whose abort reads the east reset as data. These entries state what that
# RTL holds.
[[coverage.exclude]]
module = "cmb_flush"
text = ["default: state <= STATE_IDLE;"]
reason = "state takes only its six coded values after por_n in zero-delay simulation, so the two spare codes of the 3-bit state are never reached"

[[crossing]]
scheme = "reset"
from = ["por_n", "hrst_n", "frst_n"]
reason = "outside resets, each asserted asynchronously and released through a two-flop reset synchronizer in every domain it resets"
