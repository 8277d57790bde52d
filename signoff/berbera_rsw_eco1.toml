include = ["signoff/berbera_rsw.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "build/eco1/design.json"

# The patched RTL's synthesis, so that equiv and rtl judge the patched design
[files]
synth = "build/eco1/flow/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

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

# FROZEN
# Release 1.0's final routed database is the start. The ECO stage takes out decap and fill cells
# to make room for the new cells beside their fan-in, and this check leaves fill and decap cells
# out of placement, so they need no except (one that names them fails as matching no change).
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# FAULTS
# Release 1.0's behaviour put back into the patched copy must fail the new reset cases.
[[fault]]
name = "release_1_0_credit"
build = "make eco-revert-fix"
command = "make eco-reset-test"
says = "RESET FAIL"

# GOALS
# The ECO's own targets. The cell estimate is derived in the ECO's run record.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 1.80

[[goal]]
figure = "hold_slack_ns"
min = 0.10

[[goal]]
figure = "clock_latency_ns"
max = 2.33

[[goal]]
figure = "clock_skew_ns"
max = 1.89

[[goal]]
figure = "port_skew_ns"
max = 0.40

[[goal]]
figure = "ir_drop_pct"
max = 0.18

[[goal]]
figure = "die_area_um2"
min = 2561829
max = 2561830
