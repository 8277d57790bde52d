source flow/settings.tcl

read_db $flow_dir/cts.odb
read_scenes
reread_constraints
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM ANTENNAS
# The SRAMs' abstracts carry no antenna figures, so the checker cannot see long nets into
# them. Each SRAM input that logic drives, and each gate that an SRAM output drives, gets a
# diode beside it. Inputs tied off by a tie cell have short nets and get none.
set diode [$db findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set targets {}
        if {[$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
            lappend targets $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                set box [[$target getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            set cell [odb::dbInst_create $block $diode antenna_[incr diodes]]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
        }
    }
}
puts "SRAM antenna diodes: $diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
# Metal2 carries most pin access, so it keeps the least of its capacity for global routes.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set reports $flow_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
report_slack_summary $reports/route_global_summary.rpt
with_output_to_variable figures { source scripts/clock_figures.tcl; report_clock_figures }
set file [open $reports/route_global_clocks.rpt w]
puts $file $figures
close $file

write_db $flow_dir/route_global.odb
write_def $flow_dir/route_global.def
