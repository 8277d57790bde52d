include = "signoff/berbera_rsw.limits.toml"
design = "design.json"

[vars]
layout = "final"                       # -D layout=detail judges the placed database

[files]
synth = "build/flow/synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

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

# PORTS
[[timing.port]]
name = ["link*"]
modes = ["func", "capture"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rx*", "link*", "ds*", "tc_*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["s_axi_*", "scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to their scan twins after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_tx.u_fifo.u_write_pointer.source_gray", "g_port*.u_tx.u_fifo.u_read_pointer.source_gray",
        "g_port*.u_tx.u_fct_count.source_gray"]
reason = "Gray-coded FIFO pointers and FCT count, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_tx.levels_sys", "g_port*.u_tx.tx_reset_flag"]
reason = "link state levels and the transmit reset flag, each held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_tx.time_code_toggle", "g_port*.u_tx.u_divider_crossing.source_toggle",
        "g_port*.u_tx.u_divider_crossing.destination_toggle"]
reason = "toggles of the time-code and rate-divider handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_tx.u_link_reset.request", "g_port*.u_tx.u_link_reset.acknowledge",
        "g_port*.u_tx.u_time_code_reset.request", "g_port*.u_tx.u_time_code_reset.acknowledge"]
reason = "four-phase handshakes that hold and clear both sides of a crossing"

[[crossing]]
scheme = "qualified"
from = ["g_port*.u_tx.u_fifo.storage*", "g_port*.u_tx.time_code_held", "g_port*.u_tx.u_divider_crossing.held_value"]
reason = "FIFO words and held values, read only once a synchronized pointer or toggle shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.request", "u_regs.acknowledge", "u_regs.alive"]
reason = "four-phase AXI request and acknowledge, and the register domain's alive flag"

[[crossing]]
scheme = "qualified"
from = ["u_axi.request_address", "u_axi.request_write", "u_axi.request_write_enable", "u_axi.request_write_data",
        "u_regs.response_data"]
reason = "request and response words, held while the four-phase handshake is open"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n", "rst_tx_n", "rst_cfg_n"]
modes = ["func"]
reason = "resets assert asynchronously and are released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_sys_n", "rst_tx_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester drives each reset pin directly"
