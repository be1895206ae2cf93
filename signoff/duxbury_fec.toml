include = ["signoff/duxbury_fec.limits.toml", "signoff/duxbury_fec.common.toml"]
design = "design.json"

[files]
synth = "build/duxbury_fec/synth/duxbury_fec.v"
def = "build/duxbury_fec/final/duxbury_fec.def"
gds = "build/duxbury_fec/final/duxbury_fec.gds"

# clk_core period in ps, as in design.json
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
