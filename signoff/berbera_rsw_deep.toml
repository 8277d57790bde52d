include = ["signoff/berbera_rsw_deep.limits.toml", "signoff/berbera_rsw.common.toml",
           "signoff/berbera_rsw_deep.power.toml"]
design = "design_deep.json"

# POWER
# The derivative's own goal on the workload's power at 10 ns
[[goal]]
figure = "power_mw"
max = 26.0

[vars]
layout = "final"                       # -D layout=cts judges the clock tree stage

[files]
synth = "build/deep/flow/synth.v"
def = "build/deep/flow/$layout.def"
gds = "build/deep/flow/final.gds"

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
committed = "views/berbera_rsw_deep/*.lef"
built = "build/deep/views/*.lef"

[[rebuilt]]
committed = "views/berbera_rsw_deep/*.lib"
built = "build/deep/views/*.lib"

[[rebuilt]]
committed = "views/berbera_rsw_deep/*.sdc"
built = "build/deep/views/*.sdc"

[[rebuilt]]
committed = "views/berbera_rsw_deep/*_scan_chains.txt"
built = "build/deep/views/*_scan_chains.txt"
