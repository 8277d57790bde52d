source flow/settings.tcl

read_db $flow_dir/place.odb
read_libraries
read_timing
set_routing_layers -signal $signal_layers

# SRAM OUTPUTS
# A release that sets sram_output_reach moves the only load of each SRAM output that stands
# farther than that from its pin to just below the pin, where the legalizer finds it a row. The
# SRAMs' output limit, which the constraints hold to 64 fF, is one that repair cannot meet, so
# repair leaves these nets alone, and a buffer that placement had put 450 um away in a channel
# left its SRAM pin at 81 fF (run 59).
if {[info exists sram_output_reach]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            if {[llength $loads] != 1} continue
            set cell [[lindex $loads 0] getInst]
            lassign [$iterm getAvgXY] found x y
            set place [$cell getBBox]
            if {abs([$place xMin] - $x) + abs([$place yMin] - $y) <= $sram_output_reach * $dbu} continue
            $cell setLocation $x [expr {[$box yMin] - round(($macro_halo + 2 * $row_height) * $dbu)}]
            incr moved
        }
    }
    puts "SRAM output loads moved below their pins: $moved"
}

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
