source flow/settings.tcl

read_db $flow_dir/route_global.odb
read_scenes
reread_constraints
set_routing_layers -signal $signal_layers

set reports $flow_dir/reports
file mkdir $reports
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $reports/route_antennas.rpt
global_connect

write_db $flow_dir/route_detail.odb
write_def $flow_dir/route_detail.def

# ROUTED TIMING
extract_routed
report_slack_summary $reports/route_detail_summary.rpt
