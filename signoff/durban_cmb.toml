include = ["signoff/durban_cmb.limits.toml", "signoff/durban_cmb.common.toml"]
design = "design.json"
patience = 3

[vars]
synthesis = "build/synth"
layout = "build/pnr"

[files]
synth = "$synthesis/durban_cmb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["tl_rq_hdr[19]", "tl_rq_hdr[23]"]
reason = "Tag[8] and Tag[9] of the request header (DW0[19] and DW0[23]), which release 1.1 does not return, because its completions carry Tag[7:0] only"

# HAND-OFF VIEWS
# make views writes these from the routed base layout, and views/1.1 holds
# the copies of release 1.1. The views of release 1.2 are the fix layout's.
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "$layout/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "$layout/views/*.lib"

[[rebuilt]]
committed = "views/1.1/*.sdc"
built = "$layout/views/*.sdc"

# FAULTS
[[fault]]
name = "four_state_wlast_reset"
patch = "tests/faults/four_state_wlast_reset.patch"
command = "make check-four-state"
says = "FOUR STATE FAIL"

[[fault]]
name = "commit_late_full_write"
patch = "tests/faults/commit_late_full_write.patch"
command = "make check-commit-latency"
says = "COMMIT LATENCY FAIL"

[[fault]]
name = "clock_mux_no_dead_time"
patch = "tests/faults/clock_mux_no_dead_time.patch"
command = "make check-clock-mux"
says = "CLOCK MUX FAIL"

[[fault]]
name = "flush_error_clears_dirty"
patch = "tests/faults/flush_error_clears_dirty.patch"
fails = "bench:run/test=flush_gen5"

[[fault]]
name = "doorbell_no_wait"
patch = "tests/faults/doorbell_no_wait.patch"
command = "make check-doorbell-order"
says = "DOORBELL ORDER FAIL"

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
