include = ["signoff/berbera_rsw.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "design.json"

[vars]
layout = "final"                       # -D layout=detail judges the placed database

[files]
synth = "build/flow/synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

