source flow/settings.tcl

read_db $flow_dir/grid.odb
read_libraries
read_timing
set_routing_layers -signal $signal_layers

# UNCONSTRAINED ENDPOINTS
# Every register input and output port must be timed before the placer weights nets by slack.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "the constraints leave endpoints untimed"
}

global_placement -timing_driven -density $place_density

# Buffers from timing-driven placement join the supply nets too
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
