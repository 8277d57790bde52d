source flow/settings.tcl

read_db $flow_dir/eco.odb
read_libraries

filler_placement $fill_cells
global_connect
check_placement

# DECAP COUNT
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance $master]} {
        dict incr counts $master
    }
}
set total 0.0
set reports $flow_dir/reports
file mkdir $reports
set file [open $reports/fill_decap.rpt w]
dict for {master count} $counts {
    set total [expr {$total + $count * [dict get $decap_capacitance $master]}]
    puts $file [format "%-16s %7d" $master $count]
}
puts $file [format "%-16s %7.0f pF" total $total]
close $file
puts [format "Decap: %.0f pF in %d cells" $total [tcl::mathop::+ {*}[dict values $counts]]]

write_db $flow_dir/fill.odb
write_def $flow_dir/fill.def
