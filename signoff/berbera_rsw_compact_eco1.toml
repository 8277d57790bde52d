include = ["signoff/berbera_rsw_compact.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw_compact.power.toml"]
design = "design_compact_eco1.json"

# The patched RTL's synthesis, so that equiv and rtl judge the release's function
[files]
synth = "build/compact_eco1/flow/synth.v"
def = "build/compact_eco1/flow/final.def"
gds = "build/compact_eco1/flow/final.gds"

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
# Release 1.4's final layout is the start. Only wires and vias up to Metal5 change: the
# wires and vias of the layers listed stay as release 1.4 drew them.
[frozen]
start = "build/compact/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# FAULTS
# Release 1.4's drop term put back into the patched copy must fail the new count test.
[[fault]]
name = "release_1_4_drop_term"
build = "make compact-eco-revert-fix"
command = "make compact-eco-count-test"
says = "DROP COUNT FAIL"

# GOALS
# The ECO's own targets: nothing added, removed or moved; release 1.4's setup slack (+0.594 ns,
# run 49) less 0.05 ns; release 1.4's hold floor; the derivative's power goal; release 1.4's die.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.55

[[goal]]
figure = "hold_slack_ns"
min = 0.07

[[goal]]
figure = "power_mw"
max = 22.4

[[goal]]
figure = "die_area_um2"
min = 2006945
max = 2006947

# VIEWS
# The release's committed hand-off views, against those that make compact-eco-views builds
[[rebuilt]]
committed = "views/berbera_rsw_compact_eco1/*.lef"
built = "build/compact_eco1/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_compact_eco1/*.lib"
built = "build/compact_eco1/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_compact_eco1/*.sdc"
built = "build/compact_eco1/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_compact_eco1/*_scan_chains.txt"
built = "build/compact_eco1/views/*_scan_chains.txt"
