include = ["signoff/berbera_rsw_deep.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw_deep.power.toml"]
design = "build/fix1/deep/design.json"

# POWER
# The derivative's own goal on the workload's power at 10 ns
[[goal]]
figure = "power_mw"
max = 26.0

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/fix1/deep/flow/synth.v"
def = "build/fix1/deep/flow/$layout.def"
gds = "build/fix1/deep/flow/final.gds"

# MACROS
# The 4096x16 buffers run on the testbench's model of the macro, as the 1024x16 do.
[[macro]]
name = "RM_IHPSG13_1P_4096x16_c3_bm_bist"
model = ["tb/rsw_buffer_sram_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/deep/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deep/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/deep/capture.sdc"]

# VIEWS
# The release's committed hand-off views, against those that make deep-views builds
[[rebuilt]]
committed = "views/berbera_rsw_deep_fix1/*.lef"
built = "build/fix1/deep/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_deep_fix1/*.lib"
built = "build/fix1/deep/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_deep_fix1/*.sdc"
built = "build/fix1/deep/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_deep_fix1/*_scan_chains.txt"
built = "build/fix1/deep/views/*_scan_chains.txt"

# FAULTS
# Release 1.6's clk_sys reset at the tables' pins and at the AXI response: the release's copy,
# built in a folder of its own without reset fix 1, must fail the reset sweep of the tables and
# of reads, which passes on it with the fix.
[[fault]]
name = "release_1_6_sys_reset"
patch = "signoff/faults/fix1_unfixed.patch"
# Two makes, one after the other: under a parallel make (CI's) the sweep could start before
# the copy was written.
command = "make FIX1=1 DEEP_DIR=build/fix1/faults/deep deep-tree && make FIX1=1 reset-tables-test FIX1_COPY=build/fix1/faults/deep"
says = "reset tables (rtl): FAIL"
