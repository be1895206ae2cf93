include = ["signoff/duxbury_fec_eco1.limits.toml", "signoff/duxbury_fec.common.toml"]
design = "designs/duxbury_fec_eco1.json"

[files]
synth = "build/duxbury_fec_eco1/synth/duxbury_fec.v"
def = "build/duxbury_fec_eco1/final/duxbury_fec.def"
gds = "build/duxbury_fec_eco1/final/duxbury_fec.gds"

# clk_core period in ps, as in designs/duxbury_fec_eco1.json
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.3's layout of the grade, as make rebuilds it, which the ECO stage
# accepts only with the checksums of eco/start_800.sha256
[frozen]
start = "build/duxbury_fec/final/duxbury_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "the spare flops are new cells with a clock pin, tied low with their data and scan inputs, so the clock tree check counts them as added sinks; no start cell, sink or tree cell changes"

# the ECO edits no start cell, and adds only its gates and the spare groups
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the term gate, three OR gates and two buffers that the slew repair put on
# the term net, and 88 groups of 10 spare cells
[[goal]]
figure = "cells_added"
min = 886
max = 886

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
