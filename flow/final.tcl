source flow/settings.tcl

read_db $flow_dir/fill.odb
read_scenes
reread_constraints
set_routing_layers -signal $signal_layers

# Written before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# ROUTED TIMING
set reports $flow_dir/reports
file mkdir $reports
extract_routed
report_slack_summary $reports/final_summary.rpt
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        report_checks -path_delay max -scene $scene -group_path_count 3 -fields {fanout cap slew} -digits 3 \
            > $reports/final_setup_$scene.rpt
        report_checks -path_delay min -scene $scene -group_path_count 3 -fields {fanout cap slew} -digits 3 \
            > $reports/final_hold_$scene.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area > $reports/final_area.rpt
source scripts/clock_figures.tcl
with_output_to_variable figures { report_clock_figures }
set file [open $reports/final_clocks.rpt w]
puts $file $figures
close $file
puts $figures
