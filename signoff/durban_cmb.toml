include = "signoff/durban_cmb.limits.toml"
design = "design.json"
patience = 3

[vars]
synthesis = "build/synth"
layout = "build/pnr"

[files]
synth = "$synthesis/durban_cmb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# Behavioural models whose writes replace the word, as the macro does
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# COVERAGE
[[coverage.exclude]]
module = "cmb_flush"
text = ["default: state <= STATE_IDLE;"]
reason = "state takes only its six coded values after por_n, so the two spare codes of the 3-bit state are never reached"
