include = ["signoff/duxbury_fec_1g.limits.toml", "signoff/duxbury_fec.common.toml"]
design = "designs/duxbury_fec_1g.json"

[files]
synth = "build/duxbury_fec_1g/synth/duxbury_fec.v"
def = "build/duxbury_fec_1g/final/duxbury_fec.def"
gds = "build/duxbury_fec_1g/final/duxbury_fec.gds"

# clk_core period in ps, as in designs/duxbury_fec_1g.json
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
