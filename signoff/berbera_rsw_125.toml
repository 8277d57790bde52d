include = ["signoff/berbera_rsw_125.limits.toml", "signoff/berbera_rsw.common.toml"]
design = "design_125.json"

# The grade's trial ends at the clock tree, so layout figures come from the grade's own folder.
[vars]
layout = "cts"

[files]
synth = "build/grade125/flow/synth.v"
def = "build/grade125/flow/$layout.def"
gds = "build/grade125/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_125/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_125/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_125/capture.sdc"]

# FAULTS
# The 100 MHz grade's start period of 10 cycles gives 12.5 Mbit/s at 125 MHz, outside the
# standard's 10 +/- 1 Mbit/s, so the bench's start-rate check must fail.
[[fault]]
patch = "signoff/faults/grade_125_start_period.patch"
build = "make grade-tree"
fails = "bench"
