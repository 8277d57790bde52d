include = ["signoff/berbera_rsw_compact.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw_compact.power.toml"]
design = "design_compact.json"

# POWER
# The derivative's own goal on the workload's power at 10 ns, release 1.3's 21.94 mW (run 37) plus 2%
[[goal]]
figure = "power_mw"
max = 22.4

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/compact/flow/synth.v"
def = "build/compact/flow/$layout.def"
gds = "build/compact/flow/final.gds"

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
committed = "views/berbera_rsw_compact/*.lef"
built = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_compact/*.lib"
built = "build/compact/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_compact/*.sdc"
built = "build/compact/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_compact/*_scan_chains.txt"
built = "build/compact/views/*_scan_chains.txt"
