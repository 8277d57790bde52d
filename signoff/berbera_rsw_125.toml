include = ["signoff/berbera_rsw_125.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "design_125.json"

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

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

# VIEWS
# The grade's committed hand-off views, against those that make grade-views builds
[[rebuilt]]
committed = "views/berbera_rsw_125/*.lef"
built = "build/grade125/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_125/*.lib"
built = "build/grade125/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_125/*.sdc"
built = "build/grade125/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_125/*_scan_chains.txt"
built = "build/grade125/views/*_scan_chains.txt"

# FAULTS
# The 100 MHz grade's start period of 10 cycles gives 12.5 Mbit/s at 125 MHz, outside the
# standard's 10 +/- 1 Mbit/s, so the bench's start-rate check must fail.
[[fault]]
patch = "signoff/faults/grade_125_start_period.patch"
build = "make grade-tree"
fails = "bench"
