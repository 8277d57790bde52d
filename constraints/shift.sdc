set mode shift
source constraints/clocks.sdc

# Both controllers and the cfg clock mux select scan_clk
set_case_analysis 1 [get_ports test_mode]
# Every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
