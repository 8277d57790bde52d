# SYSTEM AND TRANSMIT CLOCKS
# clk_sys and clk_tx come from separate oscillators. Every path between them ends in a
# two-flop synchronizer or in data that one (Gray pointer, FCT count, time-code toggle) qualifies,
# so the path is only bounded, to half a period, and hold is not checked.
set_max_delay [expr {$sys_period / 2}] -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_tx]
# The reverse direction carries the read pointers, the received FCT count and the transmit
# reset level, each through its own synchronizer.
set_max_delay [expr {$sys_period / 2}] -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_sys]

# RESETS
# The reset pins assert asynchronously and are released through a two-flop synchronizer in
# their own domain, or straight from the pin in test mode. Their wires are bounded to one
# clk_sys period, and removal from the pin is not checked. In test mode the tester holds the
# pins high through shift and capture, so no reset edge falls near a capture pulse.
set_max_delay $sys_period -ignore_clock_latency -from [get_ports {rst_sys_n rst_tx_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_sys_n rst_tx_n rst_cfg_n}]

# AXI SLAVE IN CAPTURE
if {$mode eq "capture"} {
    # The slave runs on scan_clk, which the tester holds low while the controllers pulse
    # clk_sys, so nothing crossing between the slave and the registers is captured at speed.
    # These paths keep a bound of one clk_sys period and no hold check.
    set_max_delay $sys_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_sys]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_sys]
    # The handshake back to the slave crosses the same way.
    set_max_delay $sys_period -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks scan_clk]
}

# SCAN PORTS IN CAPTURE
if {$mode eq "capture"} {
    # In capture the chain ends join scan_clk to the functional clocks. scan_en is low, so no
    # flop loads scan_in, and the tester strobes scan_out only once shifting resumes. Both keep
    # a bound of one scan_clk period.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # See above: the last flop of each chain reaches scan_out within one scan_clk period.
    set_max_delay 40.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}
