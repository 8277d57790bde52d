set mode func
source constraints/clocks.sdc

# Both controllers and the cfg clock mux pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
