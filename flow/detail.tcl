source flow/settings.tcl

read_db $flow_dir/place.odb
read_libraries
read_timing
set_routing_layers -signal $signal_layers

detailed_placement
check_placement -verbose
global_connect

# SPARE CELLS
if {[info exists spare_group]} {
    set block [ord::get_db_block]
    set spare_procs_only 1
    source flow/spares.tcl
    fix_spares
}

# PLACED TIMING
# Slow corner, clocks still ideal, wires estimated from placement.
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/detail_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/detail_hold.rpt
report_worst_slack -max -digits 3 > $reports/detail_summary.rpt
report_worst_slack -min -digits 3 >> $reports/detail_summary.rpt
report_tns -digits 3 >> $reports/detail_summary.rpt
foreach clock [all_clocks] {
    report_checks -path_delay max -to $clock -format end -digits 3 >> $reports/detail_summary.rpt
    report_checks -path_delay min -to $clock -format end -digits 3 >> $reports/detail_summary.rpt
}
report_design_area >> $reports/detail_summary.rpt

write_db $flow_dir/detail.odb
write_def $flow_dir/detail.def
write_verilog $flow_dir/detail.v
