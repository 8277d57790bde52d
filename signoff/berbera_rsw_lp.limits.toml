# Power recovery at 100 MHz: release 1.1's clocks, budgets and limits, in release 1.0's outline
# (a drop-in replacement); the power goal is the release's own, in its sign-off configuration
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                   # planned instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_sys"]
modes = ["func", "shift", "capture"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_tx"]
modes = ["func", "shift", "capture"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]     # no setup figure is given for the test clock, so the pad clocks' 0.3 ns is used

[[timing.port]]
name = ["rx*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]            # no hold credit is taken from the front-end

[[timing.port]]
name = ["ds*"]
modes = ["func", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]                # the AXI slave runs on scan_clk in both test modes
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_output_load_pct"   # share of D/S bit periods not spent on NULLs in the workload
min = 95

[[goal]]
figure = "die_area_um2"            # release 1.0's outline, 1953.12 x 1311.66 um: a drop-in replacement
min = 2561829
max = 2561830
