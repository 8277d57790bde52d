source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM OUTPUTS
# The SRAMs' Liberty gives their outputs a capacitance limit of 6.4e-14 in a library whose unit
# is the picofarad, which no load meets. The figure is read as 64 fF.
set_max_capacitance 0.064 [get_pins {*.u_macro/A_DOUT[*]}]

proc port_budget {direction edge budget ports} {
    set_${direction}_delay {*}$edge -max $budget $ports
    set_${direction}_delay {*}$edge -min 0.0 $ports
}

# REFERENCE CLOCKS
# In shift every register runs on scan_clk, so every port is timed to it at the test ports'
# quarter period. The AXI slave stays on scan_clk in capture.
if {$mode eq "shift"} {
    set scan_edge [at_mean_arrival scan_clk]
    set sys_edge $scan_edge
    set tx_edge $scan_edge
    set axi_edge $scan_edge
    set quarter 10.0
} else {
    set sys_edge [at_mean_arrival clk_sys]
    set tx_edge [at_mean_arrival clk_tx]
    if {$mode eq "func"} {
        set axi_edge [at_mean_arrival clk_cfg]
    } else {
        set scan_edge [at_mean_arrival scan_clk]
        set axi_edge $scan_edge
    }
}

# RECEIVERS
port_budget input $sys_edge [expr {$mode eq "shift" ? $quarter : 4.5}] \
    [get_ports {rx*_char[*] rx*_valid rx*_fct rx*_state[*]}]

# LINK CONTROL
port_budget output $sys_edge [expr {$mode eq "shift" ? $quarter : 4.5}] \
    [get_ports {link*_start link*_autostart link*_disable link*_credit_error}]

# TIME-CODES
port_budget input $sys_edge [expr {$mode eq "shift" ? $quarter : 5.0}] [get_ports {tc_in_tick tc_in_time[*]}]
port_budget output $sys_edge [expr {$mode eq "shift" ? $quarter : 5.0}] [get_ports {tc_out_tick tc_out_time[*]}]

# DATA-STROBE OUTPUTS
port_budget output $tx_edge [expr {$mode eq "shift" ? $quarter : 4.0}] [get_ports {ds*_d ds*_s}]

# AXI4-LITE
set axi_budget [expr {$mode eq "func" ? 9.0 : 10.0}]
port_budget input $axi_edge $axi_budget [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
port_budget output $axi_edge $axi_budget [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# TEST PORTS
# A quarter of the 40 ns scan_clk period on each side, in both test modes.
if {$mode ne "func"} {
    port_budget input $scan_edge 10.0 [get_ports {scan_in[*] scan_en test_mode}]
    port_budget output $scan_edge 10.0 [get_ports {scan_out[*]}]
} else {
    # The functional mode has no scan_clk. scan_en is held low, so no flop loads scan_in, and
    # nothing outside samples scan_out. Both are bounded to one clk_sys period.
    set_max_delay $sys_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # See above: the last flop of each chain reaches scan_out within one clk_sys period.
    set_max_delay $sys_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
}
