# GRADE
# The 125 MHz grade's mode files in grade_125/ set the period to 8 ns before they read these.
if {![info exists sys_period]} {
    set sys_period 10.0
}

# PAD CLOCKS
create_clock -name clk_sys -period $sys_period [get_ports clk_sys]
create_clock -name clk_tx -period $sys_period [get_ports clk_tx]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_sys clk_tx}]

# CONFIGURATION CLOCK
# clk_cfg is clk_sys divided by two outside the block and edge-aligned with it, so it is a
# clock of its own port with the same origin, and paths to and from clk_sys are single-cycle.
if {$mode eq "func"} {
    create_clock -name clk_cfg -period [expr {2 * $sys_period}] [get_ports clk_cfg]
    set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
}

# TEST CLOCK
if {$mode ne "func"} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
