include = ["signoff/berbera_rsw_lp.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "build/fix1/lp/design.json"

# POWER
# The release's own goal on the workload's power at 10 ns, with its gated clocks
[[goal]]
figure = "power_mw"
max = 26.0

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/fix1/lp/flow/synth.v"
def = "build/fix1/lp/flow/$layout.def"
gds = "build/fix1/lp/flow/final.gds"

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
committed = "views/berbera_rsw_lp_fix1/*.lef"
built = "build/fix1/lp/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_lp_fix1/*.lib"
built = "build/fix1/lp/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_lp_fix1/*.sdc"
built = "build/fix1/lp/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_lp_fix1/*_scan_chains.txt"
built = "build/fix1/lp/views/*_scan_chains.txt"

# FAULTS
# Release 1.3's clk_sys reset at the tables' pins and at the AXI response: the release's copy,
# built in a folder of its own without reset fix 1, must fail the reset sweep of the tables and
# of reads, which passes on it with the fix.
[[fault]]
name = "release_1_3_sys_reset"
patch = "signoff/faults/fix1_unfixed.patch"
# Two makes, one after the other: under a parallel make (CI's) the sweep could start before
# the copy was written.
command = "make FIX1=1 LP_DIR=build/fix1/faults/lp lp-tree && make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/faults/lp"
says = "reset tables (rtl): FAIL"
