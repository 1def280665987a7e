include = ["signoff/durban_cmb.limits.toml", "signoff/durban_cmb.common.toml"]
name = "durban_cmb-eco2"
design = "build/eco2/design.json"
patience = 3

[vars]
synthesis = "build/eco2/synth"
layout = "build/eco2/pnr"
start = "build/eco1/pnr"

[files]
synth = "$synthesis/durban_cmb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# ECO ON ALL LAYERS
# New registers and their cones are placed at free sites of the routed
# layout of the metal fix. Fillers give way there, and the command's
# placement keep does not count fillers. The 30 new registers are new sinks
# of the leaf nets beside them, which the clock tree keep lists by name.
# Layers above M6 stay as they were. M5, V5 and M6 change on the clock leaf
# nets named in the ECO record only, which flow/eco_compare.py holds,
# because the command keeps whole layers.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["u_ingress.head_tag_high*", "u_ingress.skid_tag_high*", "u_ingress.np_tag_high*",
          "u_ingress.cpl_cmd_tag_high*", "u_cpl.commands_tag_high*"]
reason = "the 30 registers of Tag[9:8] are new sinks of the hclk leaf nets of their neighbours"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch adds 30 registers, 64 logic cells and 2 port buffers, and hold
# repair on the new paths at most 3 delay cells on each new port path and
# one on each new scan link. The plan derives both bounds.
[[goal]]
figure = "cells_added"
max = 132

[[goal]]
figure = "nets_rerouted"
max = 280

# HAND-OFF VIEWS
# make eco2-views writes these from the ECO layout, and views/1.3 holds the
# copies of release 1.3.
[[rebuilt]]
committed = "views/1.3/*.lef"
built = "$layout/views/*.lef"

[[rebuilt]]
committed = "views/1.3/*.lib"
built = "$layout/views/*.lib"

[[rebuilt]]
committed = "views/1.3/*.sdc"
built = "$layout/views/*.sdc"

# FAULTS
# The command checks run on the locked RTL with the four patched files, and
# the bench on the patched copy, which make writes again from rtl/.
[[fault]]
name = "four_state_wlast_reset"
patch = "tests/faults/four_state_wlast_reset.patch"
command = "make eco2-check-four-state"
says = "FOUR STATE FAIL"

[[fault]]
name = "commit_late_full_write"
patch = "tests/faults/commit_late_full_write.patch"
command = "make eco2-check-commit-latency"
says = "COMMIT LATENCY FAIL"

[[fault]]
name = "clock_mux_no_dead_time"
patch = "tests/faults/clock_mux_no_dead_time.patch"
command = "make check-clock-mux"
says = "CLOCK MUX FAIL"

[[fault]]
name = "flush_error_clears_dirty"
patch = "tests/faults/flush_error_clears_dirty.patch"
build = "make -B eco2-source"
fails = "bench:run/test=flush_gen5"

[[fault]]
name = "doorbell_no_wait"
patch = "tests/faults/doorbell_no_wait.patch"
command = "make eco2-check-doorbell-order"
says = "DOORBELL ORDER FAIL"

[[fault]]
name = "eco2_without_rtl_change"
patch = "tests/faults/eco2_without_rtl_change.patch"
build = "make -B eco2-source"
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
