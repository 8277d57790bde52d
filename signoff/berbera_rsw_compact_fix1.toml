include = ["signoff/berbera_rsw_compact.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw_compact.power.toml"]
design = "build/fix1/compact/design.json"

# POWER
# The derivative's own goal on the workload's power at 10 ns, release 1.3's 21.94 mW (run 37) plus 2%
[[goal]]
figure = "power_mw"
max = 22.4

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/fix1/compact/flow/synth.v"
def = "build/fix1/compact/flow/$layout.def"
gds = "build/fix1/compact/flow/final.gds"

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
# The release's committed hand-off views, against those that make compact-views builds
[[rebuilt]]
committed = "views/berbera_rsw_compact_fix1/*.lef"
built = "build/fix1/compact/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_compact_fix1/*.lib"
built = "build/fix1/compact/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_compact_fix1/*.sdc"
built = "build/fix1/compact/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_compact_fix1/*_scan_chains.txt"
built = "build/fix1/compact/views/*_scan_chains.txt"

# FAULTS
# Release 1.4's drop term put back into the copy must fail the drop count cases.
[[fault]]
name = "release_1_4_drop_term"
build = "make FIX1=1 compact-eco-revert-fix"
command = "make FIX1=1 compact-eco-count-test"
says = "DROP COUNT FAIL"

# Release 1.5's clk_sys reset at the tables' pins and at the AXI response: the release's copy,
# built in a folder of its own without reset fix 1, must fail the reset sweep of the tables and
# of reads, which passes on it with the fix.
[[fault]]
name = "release_1_5_sys_reset"
patch = "signoff/faults/fix1_unfixed.patch"
# Two makes, one after the other: under a parallel make (CI's) the sweep could start before
# the copy was written.
command = "make FIX1=1 COMPACT_DIR=build/fix1/faults/compact compact-tree && make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/faults/compact"
says = "reset tables (rtl): FAIL"
