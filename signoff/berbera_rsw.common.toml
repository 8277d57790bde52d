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

# The SRAMs' output limit of 6.4e-14 pF is met by no load; the SDC holds these pins to 64 fF
[[timing.macro_pin]]
name = ["u_switch.u_slice*.u_buffer.u_macro/A_DOUT*", "u_switch.u_route.u_table.u_macro/A_DOUT*",
        "u_switch.u_scheduler.u_slots.u_macro/A_DOUT*"]
reason = "the SRAM Liberty states the output capacitance limit as 6.4e-14 in picofarads, which no load meets"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets the OKAY response, also at an unmapped address, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte address bits are ignored, as the interface specification states"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tb/rsw_buffer_sram_model.sv"]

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
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["capture"]
reason = "the last flop of each chain drives scan_out, which the tester strobes only while shifting on scan_clk, never in the capture window"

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
scheme = "synchroniser"
from = ["u_regs.busy"]
reason = "level that the register file holds while it serves an access, so that after a clk_cfg reset alone the slave waits for the old access to end"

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

# COVERAGE
[[coverage.exclude]]
module = "rsw_crossing_reset"
text = ["default: begin"]
reason = "the state register takes only the five coded states, so no input leads to the default item"
