include = ["signoff/berbera_rsw_lp.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "design_lp.json"

# POWER
# The release's own goal on the workload's power at 10 ns, with its gated clocks
[[goal]]
figure = "power_mw"
max = 26.0

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/lp/flow/synth.v"
def = "build/lp/flow/$layout.def"
gds = "build/lp/flow/final.gds"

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

# VIEWS
# The release's committed hand-off views, against those that make lp-views builds
[[rebuilt]]
committed = "views/berbera_rsw_lp/*.lef"
built = "build/lp/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_lp/*.lib"
built = "build/lp/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_lp/*.sdc"
built = "build/lp/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_lp/*_scan_chains.txt"
built = "build/lp/views/*_scan_chains.txt"
