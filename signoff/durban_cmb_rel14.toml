include = ["signoff/durban_cmb.limits.toml", "signoff/durban_cmb.common.toml"]
name = "durban_cmb-rel14"
design = "build/rel14/design.json"
patience = 3

[vars]
synthesis = "build/rel14/synth"
layout = "build/rel14/pnr"

[files]
synth = "$synthesis/durban_cmb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# OUTLINE AND PINS OF 1.3
# The repaired RTL is laid out anew in the outline of release 1.3, with every
# pin at its 1.3 place, so the block replaces 1.3 at the top unchanged. The
# start is the die, rows, tracks, pins and macros of the routed layout of 1.3,
# written from its DEF by make rel14-outline-reference and committed.
[frozen]
start = "rel14/outline_1.3.def"
keep = ["ports", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
# make rel14-views writes these from the 1.4 layout, and views/ holds the
# copies of release 1.4.
[[rebuilt]]
committed = "views/*.lef"
built = "$layout/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$layout/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$layout/views/*.sdc"

# FAULTS
# The command checks run on the locked RTL with the files of the 1.4 copy,
# and the bench on that copy, which make writes again from rtl/ and the
# patches.
[[fault]]
name = "four_state_wlast_reset"
patch = "tests/faults/four_state_wlast_reset.patch"
command = "make rel14-check-four-state"
says = "FOUR STATE FAIL"

[[fault]]
name = "commit_late_full_write"
patch = "tests/faults/commit_late_full_write.patch"
command = "make rel14-check-commit-latency"
says = "COMMIT LATENCY FAIL"

[[fault]]
name = "clock_mux_no_dead_time"
patch = "tests/faults/clock_mux_no_dead_time.patch"
command = "make check-clock-mux"
says = "CLOCK MUX FAIL"

[[fault]]
name = "flush_error_clears_dirty"
patch = "tests/faults/flush_error_clears_dirty.patch"
build = "make -B rel14-source"
fails = "bench:run/test=flush_gen5"

[[fault]]
name = "doorbell_no_wait"
patch = "tests/faults/doorbell_no_wait.patch"
command = "make rel14-check-doorbell-order"
says = "DOORBELL ORDER FAIL"

[[fault]]
name = "rel14_without_rtl_change"
patch = "tests/faults/rel14_without_rtl_change.patch"
build = "make -B rel14-source"
fails = "bench:run/test=flush_gen5"

# RESET CROSSING AND FLUSH STATE
# In 1.4 the asynchronous output of each reset synchronizer reaches only the
# port readies and valids, the flops that take a beat from the pins and the
# crossing FIFOs' handshake flops, and each of those is reset by it. All other
# logic reads a copy asserted and released on its own clock, so the abort
# reaches every bit of the flush state at one edge (make
# rel14-check-async-inputs).
[[coverage.exclude]]
module = "cmb_flush"
text = ["default: state <= STATE_IDLE;"]
reason = "state takes only its six coded values after por_n, and every input of the state flops is synchronous to hclk, the abort included, so the two spare codes of the 3-bit state are never reached"

[[crossing]]
scheme = "reset"
from = ["por_n", "hrst_n", "frst_n"]
reason = "outside resets, each asserted asynchronously and released through a two-flop reset synchronizer in every domain it resets; the synchronizer's asynchronous output reaches only registers that it resets, and all other logic reads a synchronously asserted copy made in its own clock"
