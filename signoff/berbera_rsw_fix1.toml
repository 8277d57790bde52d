include = ["signoff/berbera_rsw.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw.power.toml"]
design = "build/fix1/eco1/design.json"

[vars]
layout = "final"                       # -D layout=detail judges the placed database

[files]
synth = "build/fix1/flow/synth.v"
def = "build/fix1/flow/$layout.def"
gds = "build/fix1/flow/final.gds"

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

# FAULTS
# Release 1.0's credit after a transmit reset put back into release 1.1.1's copy must fail release
# 1.1's reset cases.
[[fault]]
name = "release_1_0_credit"
build = "make FIX1=1 eco-revert-fix"
command = "make FIX1=1 eco-reset-test"
says = "RESET FAIL"

# Release 1.1's clk_sys reset at the tables' pins and at the AXI response: the release's copy,
# built in a folder of its own without reset fix 1, must fail the reset sweep of the tables and
# of reads, which passes on it with the fix.
[[fault]]
name = "release_1_1_sys_reset"
patch = "signoff/faults/fix1_unfixed.patch"
# Two makes, one after the other: under a parallel make (CI's) the sweep could start before
# the copy was written.
command = "make FIX1=1 ECO_DIR=build/fix1/faults/eco1 eco-design && make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/faults/eco1"
says = "reset tables (rtl): FAIL"
