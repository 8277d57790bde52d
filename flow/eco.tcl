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
extract_routed
set reports $flow_dir/reports
file mkdir $reports
report_slack_summary $reports/eco_before.rpt

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# A grade that trims its buffer clocks here reroutes the nets of every cell that changed size too.
proc cell_place {inst} {
    if {[info exists ::buffer_clock_lead]} {
        return [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    $inst getLocation
}

set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# ROUTED SETUP
# A grade that sets routed_setup_margin repairs setup on the extracted wires too, where logic
# across the die lost more to routing than the clock-tree stage foresaw.
if {[info exists routed_setup_margin]} {
    repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
}

# ROUTED BUFFER CLOCKS
# A grade with early buffer clocks trims each receive buffer's clock on the extracted wires. Its
# branch buffer, and its delay buffer where it has one, take the sizes whose arrival lies nearest
# the clock-tree stage's target and not before the latest clk_sys register less the skew cap and
# the grade's routed margin. A size changes no wire, so each try is timed on extracted
# parasitics.
# Sizes of the branch buffer and of the delay buffer, if any, whose arrival is nearest the target
# and not before the floor
proc trim_buffer_clock {inst branch delay target floor} {
    set delay_masters [expr {$delay eq "NULL" ? {{}} : $::routed_delay_buffers}]
    set best {}
    foreach master $::routed_branch_buffers {
        $branch swapMaster [$::db findMaster $master]
        foreach delay_master $delay_masters {
            if {$delay ne "NULL"} {
                $delay swapMaster [$::db findMaster $delay_master]
            }
            set arrival [clock_pin_arrival $inst]
            if {$arrival < $floor} continue
            set miss [expr {abs($arrival - $target)}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $master $delay_master]
            }
        }
    }
    return $best
}

if {[info exists buffer_clock_lead]} {
    source scripts/clock_figures.tcl
    source flow/buffer_clocks.tcl
    set db [ord::get_db]
    for {set pass 0} {$pass < 2} {incr pass} {
        set latest [latest_register]
        set floor [expr {$latest - [dict get $skew_limits clk_sys] + $routed_skew_margin}]
        foreach inst [$block getInsts] {
            if {![string match $buffer_master [[$inst getMaster] getName]]} continue
            set name [plain [$inst getName]]
            set branch [$block findInst [cell_base $inst]_clock_branch]
            set delay [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
            if {$delay eq $branch} {
                set delay NULL
            }
            set read_mean [mean [clock_arrivals [read_registers $inst A_DOUT*]]]
            set target [expr {max($read_mean - $buffer_clock_lead, $floor)}]
            set start [clock_pin_arrival $inst]
            set best [trim_buffer_clock $inst $branch $delay $target $floor]

            # A pin that no size keeps from the floor gets a delay buffer beside it.
            if {![llength $best] && $delay eq "NULL"} {
                set box [$inst getBBox]
                insert_buffer -load_pins [list [sta_pin $inst A_CLK]] -buffer_cell [lindex $routed_delay_buffers 0] \
                    -buffer_name [cell_base $inst]_clock_delay -net_name [cell_base $inst]_clock_delayed \
                    -location [list [expr {[$box xMax] / double([$block getDbUnitsPerMicron]) + 2.0}] \
                        [expr {[$box yMin] / double([$block getDbUnitsPerMicron]) - 4.0}]]
                set delay [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
                set best [trim_buffer_clock $inst $branch $delay $target $floor]
            }
            if {![llength $best]} {
                error "$name: no branch or delay size brings its clock after [format %.3f $floor] ns"
            }
            lassign $best miss master delay_master
            $branch swapMaster [$db findMaster $master]
            if {$delay ne "NULL"} {
                $delay swapMaster [$db findMaster $delay_master]
            }
            set arrival [clock_pin_arrival $inst]
            puts [format "%s: clock %.3f ns, branch %s%s to %.3f ns, %.3f ns ahead of its read registers" $name $start \
                $master [expr {$delay eq "NULL" ? "" : " and delay $delay_master"}] $arrival [expr {$read_mean - $arrival}]]
        }
        puts [format "routed buffer clocks: latest clk_sys register %.3f ns, earliest allowed arrival %.3f ns" $latest $floor]
    }
}

# ROUTED SLEW
# A release that sets routed_slew_margin repairs slew and capacitance on the extracted wires too,
# with that margin in percent, where a long net into an SRAM input came out over its limit.
if {[info exists routed_slew_margin]} {
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
}

# ROUTED DIRECT READS
# A release that sets routed_direct_reads takes out the buffer between a receive buffer's output
# and its read register where each is the other's only load, antenna diodes aside. The skew cap
# keeps some read registers' clocks too close to their buffer's for that buffer's delay.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

if {[info exists routed_direct_reads]} {
    set direct {}
    foreach inst [$block getInsts] {
        if {![string match $buffer_master [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set loads [signal_loads [$iterm getNet]]
            if {[llength $loads] != 1} continue
            set buffer [[lindex $loads 0] getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
            set ends [signal_loads [[$buffer findITerm X] getNet]]
            if {[llength $ends] == 1 && [[[lindex $ends 0] getMTerm] getName] eq "D"} {
                lappend direct [$buffer getName]
            }
        }
    }
    # remove_buffers with no name strips every buffer, the clock trees too.
    if {[llength $direct]} {
        remove_buffers {*}$direct
    }
    puts "routed direct reads: [llength $direct] buffers taken out"
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of nets whose pins changed or moved are taken up and routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $places $name] || [dict get $places $name] ne [cell_place [$iterm getInst]]} {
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

extract_routed
report_slack_summary $reports/eco_after.rpt
