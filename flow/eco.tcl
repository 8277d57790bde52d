source flow/settings.tcl

read_db $flow_dir/route_detail.odb
read_scenes
reread_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# ROUTED HOLD
# Placement estimates left some SRAM address and data pins a few ps short of hold at the fast
# corner once the wires were extracted. Hold is repaired again on the routed wires, with the
# margin of the clock tree stage.
extract_parasitics -ext_model_file $rcx_rules -for_timing
set reports $flow_dir/reports
file mkdir $reports
report_slack_summary $reports/eco_before.rpt

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of nets whose pins changed or moved are taken up and routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $places $name] || [dict get $places $name] ne [[$iterm getInst] getLocation]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets taken up"
global_route -end_incremental
global_connect

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $reports/eco_antennas.rpt
global_connect

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_slack_summary $reports/eco_after.rpt
