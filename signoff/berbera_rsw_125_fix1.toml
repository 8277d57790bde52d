include = ["signoff/berbera_rsw_125.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "build/fix1/grade125/design.json"

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/fix1/grade125/flow/synth.v"
def = "build/fix1/grade125/flow/$layout.def"
gds = "build/fix1/grade125/flow/final.gds"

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
committed = "views/berbera_rsw_125_fix1/*.lef"
built = "build/fix1/grade125/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_125_fix1/*.lib"
built = "build/fix1/grade125/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_125_fix1/*.sdc"
built = "build/fix1/grade125/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_125_fix1/*_scan_chains.txt"
built = "build/fix1/grade125/views/*_scan_chains.txt"

# FAULTS
# The 100 MHz grade's start period of 10 cycles gives 12.5 Mbit/s at 125 MHz, outside the
# standard's 10 +/- 1 Mbit/s, so the bench's start-rate check must fail.
[[fault]]
patch = "signoff/faults/grade_125_start_period.patch"
build = "make FIX1=1 grade-tree"
fails = "bench"
# Release 1.2's clk_sys reset at the tables' pins and at the AXI response: the release's copy,
# built in a folder of its own without reset fix 1, must fail the reset sweep of the tables and
# of reads, which passes on it with the fix.
[[fault]]
name = "release_1_2_sys_reset"
patch = "signoff/faults/fix1_unfixed.patch"
# Two makes, one after the other: under a parallel make (CI's) the sweep could start before
# the copy was written.
command = "make FIX1=1 GRADE_DIR=build/fix1/faults/grade125 grade-tree && make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/faults/grade125"
says = "reset tables (rtl): FAIL"
