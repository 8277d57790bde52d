# berbera_rsw hand-off view, written by make views
# libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_1P_4096x16_c3_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib, sg13g2_stdcell_fast_1p32V_m40C.lib, RM_IHPSG13_1P_4096x16_c3_bm_bist_fast_1p32V_m55C.lib, RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib, RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design berbera_rsw
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_sys -period 10.0000 [get_ports {clk_sys}]
set_clock_uncertainty -setup 0.3000 clk_sys
set_clock_uncertainty -hold 0.0500 clk_sys
set_propagated_clock [get_clocks {clk_sys}]
create_clock -name clk_tx -period 10.0000 [get_ports {clk_tx}]
set_clock_uncertainty -setup 0.3000 clk_tx
set_clock_uncertainty -hold 0.0500 clk_tx
set_propagated_clock [get_clocks {clk_tx}]
create_clock -name clk_cfg -period 20.0000 [get_ports {clk_cfg}]
set_clock_uncertainty -setup 0.6000 clk_cfg
set_clock_uncertainty -hold 0.0500 clk_cfg
set_propagated_clock [get_clocks {clk_cfg}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx1_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx2_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx3_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx4_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx5_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx6_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx7_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[3]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[4]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[5]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[6]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[7]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[8]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_char[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_fct}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_fct}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_state[0]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_state[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_state[1]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_state[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_state[2]}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_state[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_valid}]
set_input_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {rx8_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[0]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[10]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[11]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[1]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[2]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[3]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[4]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[5]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[6]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[7]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[8]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[9]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_araddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_arvalid}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_arvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[0]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[10]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[11]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[1]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[2]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[3]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[4]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[5]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[6]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[7]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[8]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[9]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awaddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awvalid}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bready}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bready}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rready}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rready}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[0]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[10]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[11]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[12]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[13]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[14]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[15]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[16]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[17]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[18]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[19]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[1]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[20]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[21]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[22]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[23]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[24]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[25]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[26]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[27]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[28]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[29]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[2]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[30]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[31]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[3]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[4]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[5]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[6]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[7]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[8]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[9]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[0]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[1]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[2]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[3]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wstrb[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wvalid}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_tick}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_tick}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[0]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[1]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[2]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[3]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[4]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[5]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[6]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[7]}]
set_input_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_in_time[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds1_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds1_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds1_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds1_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds2_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds2_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds2_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds2_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds3_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds3_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds3_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds3_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds4_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds4_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds4_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds4_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds5_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds5_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds5_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds5_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds6_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds6_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds6_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds6_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds7_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds7_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds7_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds7_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds8_d}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds8_d}]
set_output_delay 0.0000 -clock [get_clocks {clk_tx}] -min -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds8_s}]
set_output_delay 4.0000 -clock [get_clocks {clk_tx}] -max -add_delay -reference_pin [get_pins {g_port[6].u_tx.u_encoder.ds_s$_DFFE_PN0P_/CLK}] [get_ports {ds8_s}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link1_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link2_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link3_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link4_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link5_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link6_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link7_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_autostart}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_autostart}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_credit_error}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_credit_error}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_disable}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_disable}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_start}]
set_output_delay 4.5000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {link8_start}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_arready}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_arready}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awready}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_awready}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bresp[0]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bresp[1]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bvalid}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_bvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[0]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[10]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[11]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[12]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[13]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[14]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[15]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[16]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[17]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[18]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[19]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[1]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[20]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[21]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[22]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[23]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[24]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[25]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[26]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[27]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[28]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[29]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[2]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[30]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[31]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[3]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[4]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[5]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[6]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[7]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[8]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[9]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rresp[0]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rresp[1]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rvalid}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wready}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_axi.read_address[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axi_wready}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_tick}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_tick}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[0]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[1]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[2]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[3]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[4]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[5]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[6]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_sys}] -min -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[7]}]
set_output_delay 5.0000 -clock [get_clocks {clk_sys}] -max -add_delay -reference_pin [get_pins {u_switch.u_slice[7].head_state[1]$_DFFE_PN0P_/CLK}] [get_ports {tc_out_time[7]}]
set_multicycle_path -hold\
    -through [list [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]] 1
set_multicycle_path -setup\
    -through [list [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]\
           [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_sys}]\
    -to [get_clocks {clk_tx}] 5.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_tx}]\
    -to [get_clocks {clk_sys}] 5.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_sys_n}]\
           [get_ports {rst_tx_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[10]}]\
           [get_ports {scan_in[11]}]\
           [get_ports {scan_in[12]}]\
           [get_ports {scan_in[13]}]\
           [get_ports {scan_in[14]}]\
           [get_ports {scan_in[15]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]\
           [get_ports {scan_in[8]}]\
           [get_ports {scan_in[9]}]] 10.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[10]}]\
           [get_ports {scan_out[11]}]\
           [get_ports {scan_out[12]}]\
           [get_ports {scan_out[13]}]\
           [get_ports {scan_out[14]}]\
           [get_ports {scan_out[15]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]\
           [get_ports {scan_out[8]}]\
           [get_ports {scan_out[9]}]] 10.0000
set_false_path -hold\
    -from [get_clocks {clk_sys}]\
    -to [get_clocks {clk_tx}]
set_false_path -hold\
    -from [get_clocks {clk_tx}]\
    -to [get_clocks {clk_sys}]
set_false_path -hold\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_sys_n}]\
           [get_ports {rst_tx_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {ds1_d}]
set_load -pin_load 0.0200 [get_ports {ds1_s}]
set_load -pin_load 0.0200 [get_ports {ds2_d}]
set_load -pin_load 0.0200 [get_ports {ds2_s}]
set_load -pin_load 0.0200 [get_ports {ds3_d}]
set_load -pin_load 0.0200 [get_ports {ds3_s}]
set_load -pin_load 0.0200 [get_ports {ds4_d}]
set_load -pin_load 0.0200 [get_ports {ds4_s}]
set_load -pin_load 0.0200 [get_ports {ds5_d}]
set_load -pin_load 0.0200 [get_ports {ds5_s}]
set_load -pin_load 0.0200 [get_ports {ds6_d}]
set_load -pin_load 0.0200 [get_ports {ds6_s}]
set_load -pin_load 0.0200 [get_ports {ds7_d}]
set_load -pin_load 0.0200 [get_ports {ds7_s}]
set_load -pin_load 0.0200 [get_ports {ds8_d}]
set_load -pin_load 0.0200 [get_ports {ds8_s}]
set_load -pin_load 0.0200 [get_ports {link1_autostart}]
set_load -pin_load 0.0200 [get_ports {link1_credit_error}]
set_load -pin_load 0.0200 [get_ports {link1_disable}]
set_load -pin_load 0.0200 [get_ports {link1_start}]
set_load -pin_load 0.0200 [get_ports {link2_autostart}]
set_load -pin_load 0.0200 [get_ports {link2_credit_error}]
set_load -pin_load 0.0200 [get_ports {link2_disable}]
set_load -pin_load 0.0200 [get_ports {link2_start}]
set_load -pin_load 0.0200 [get_ports {link3_autostart}]
set_load -pin_load 0.0200 [get_ports {link3_credit_error}]
set_load -pin_load 0.0200 [get_ports {link3_disable}]
set_load -pin_load 0.0200 [get_ports {link3_start}]
set_load -pin_load 0.0200 [get_ports {link4_autostart}]
set_load -pin_load 0.0200 [get_ports {link4_credit_error}]
set_load -pin_load 0.0200 [get_ports {link4_disable}]
set_load -pin_load 0.0200 [get_ports {link4_start}]
set_load -pin_load 0.0200 [get_ports {link5_autostart}]
set_load -pin_load 0.0200 [get_ports {link5_credit_error}]
set_load -pin_load 0.0200 [get_ports {link5_disable}]
set_load -pin_load 0.0200 [get_ports {link5_start}]
set_load -pin_load 0.0200 [get_ports {link6_autostart}]
set_load -pin_load 0.0200 [get_ports {link6_credit_error}]
set_load -pin_load 0.0200 [get_ports {link6_disable}]
set_load -pin_load 0.0200 [get_ports {link6_start}]
set_load -pin_load 0.0200 [get_ports {link7_autostart}]
set_load -pin_load 0.0200 [get_ports {link7_credit_error}]
set_load -pin_load 0.0200 [get_ports {link7_disable}]
set_load -pin_load 0.0200 [get_ports {link7_start}]
set_load -pin_load 0.0200 [get_ports {link8_autostart}]
set_load -pin_load 0.0200 [get_ports {link8_credit_error}]
set_load -pin_load 0.0200 [get_ports {link8_disable}]
set_load -pin_load 0.0200 [get_ports {link8_start}]
set_load -pin_load 0.0200 [get_ports {s_axi_arready}]
set_load -pin_load 0.0200 [get_ports {s_axi_awready}]
set_load -pin_load 0.0200 [get_ports {s_axi_bvalid}]
set_load -pin_load 0.0200 [get_ports {s_axi_rvalid}]
set_load -pin_load 0.0200 [get_ports {s_axi_wready}]
set_load -pin_load 0.0200 [get_ports {tc_out_tick}]
set_load -pin_load 0.0200 [get_ports {s_axi_bresp[1]}]
set_load -pin_load 0.0200 [get_ports {s_axi_bresp[0]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[31]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[30]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[29]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[28]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[27]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[26]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[25]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[24]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[23]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[22]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[21]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[20]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[19]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[18]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[17]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[16]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[15]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[14]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[13]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[12]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[11]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[10]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[9]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[8]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[7]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[6]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[5]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[4]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[3]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[2]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[1]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[0]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rresp[1]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rresp[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[15]}]
set_load -pin_load 0.0200 [get_ports {scan_out[14]}]
set_load -pin_load 0.0200 [get_ports {scan_out[13]}]
set_load -pin_load 0.0200 [get_ports {scan_out[12]}]
set_load -pin_load 0.0200 [get_ports {scan_out[11]}]
set_load -pin_load 0.0200 [get_ports {scan_out[10]}]
set_load -pin_load 0.0200 [get_ports {scan_out[9]}]
set_load -pin_load 0.0200 [get_ports {scan_out[8]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[7]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[6]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[5]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[4]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[3]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[2]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[1]}]
set_load -pin_load 0.0200 [get_ports {tc_out_time[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_sys}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_tx}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_cfg_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_sys_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_tx_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_fct}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_arvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_bready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_rready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_tick}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx1_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx2_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx3_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx4_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx5_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx6_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx7_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_char[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_state[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_state[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx8_state[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tc_in_time[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_route.u_table.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_scheduler.u_slots.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[1].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[2].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[3].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[4].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[5].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[6].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[7].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_switch.u_slice[8].g_buffer_4096.u_buffer.u_macro/A_DOUT[9]}]
