set mode capture
source constraints/clocks.sdc

# The controllers pass their own two pulses of clk_sys and clk_tx, and the cfg clock mux
# stays on scan_clk
set_case_analysis 1 [get_ports test_mode]
# Scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
