source flow/settings.tcl

read_db $flow_dir/scan_stitch.odb
read_scenes
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc output_net {name} {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "$name drives no net"
}

proc add_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

set sys_root [output_net u_occ_sys.u_clock_mux.u_cell]
set tx_root [output_net u_occ_tx.u_clock_mux.u_cell]
set cfg_root [output_net u_cfg_clock_mux.u_cell]

# TRANSMITTER COLUMNS
# A grade's transmitter columns hold each transmitter together for global placement only. The detailed placer
# keeps every other cell out of them, so the tree's leaves sat in the gaps between columns, up
# to 290 um from their registers, which were then the latest of clk_sys. Their regions go before
# any cell is added.
foreach group [$block getGroups] {
    if {[string match transmitter_* [$group getName]]} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

# The clock pins' nets that placement held are free again for the trunks.
if {[info exists keep_clock_pad_nets]} {
    foreach port {clk_sys clk_tx clk_cfg scan_clk} {
        [[$block findBTerm $port] getNet] setDoNotTouch 0
    }
}

# PORT BUFFERS
# Every port that switches meets a buffer of its own, not logic. The clock inputs get their
# trunks below, scan_en got its tree at stitching, and test_mode is constant in every mode.
buffer_ports

# buffer_ports leaves an input that already drives a buffer, even if it drives logic beside
# it (rst_sys_n into a bypass mux), so such an input gets one buffer in front of all its loads.
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $unbuffered_ports} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name port_buffer_[incr index] -net_name port_buffered_$index
    }
}

# Timing repair would hang a late path's logic straight on its port again (rst_sys_n), so the
# port nets are kept as they now stand.
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getName] ni $unbuffered_ports && [$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}
detailed_placement

# CLK_TX SPINE
# u_occ_tx drives a balanced spine along the south band: two branches at the centres of ports
# 1 to 4 and 5 to 8, four at the pairs, and one tap at the centre of each port's column.
set column [expr {[$core dx] / 8.0}]
set spine_y [expr {[$core yMin] + $south_band * $dbu / 2}]
# A release that sets spine_root_buffer drives the spine from a buffer beside the mux, whose
# weak output would otherwise drive the first branches' wires itself.
if {[info exists spine_root_buffer]} {
    set mux [$block findInst u_occ_tx.u_clock_mux.u_cell]
    set box [$mux getBBox]
    set buffer [add_buffer clk_tx_spine_root $spine_root_buffer [$box xMax] [$box yMin]]
    foreach iterm [$tx_root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
        }
    }
    [$buffer findITerm A] connect $tx_root
    set tx_root [[$buffer findITerm X] getNet]
}
set level [list [list $tx_root 4.0 4.0]]
set depth 0
while {[llength $level] < 8} {
    set next {}
    foreach entry $level {
        lassign $entry net centre span
        foreach side {-1 1} {
            set at [expr {$centre + $side * $span / 2}]
            set name clk_tx_spine_${depth}_[llength $next]
            set buffer [add_buffer $name $spine_buffer [expr {[$core xMin] + $at * $column}] $spine_y]
            [$buffer findITerm A] connect $net
            lappend next [list [[$buffer findITerm X] getNet] $at [expr {$span / 2}]]
        }
    }
    set level $next
    incr depth
}
set taps [lmap entry $level { lindex $entry 0 }]

# Each clk_tx sink moves to the tap of its column
foreach iterm [$tx_root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_tx_spine_* [$inst getName]]} continue
    set box [$inst getBBox]
    set port [expr {int(([$box xMin] - [$core xMin]) / $column)}]
    set port [expr {min(7, max(0, $port))}]
    $iterm disconnect
    $iterm connect [lindex $taps $port]
}

# A column without clk_tx flops keeps no tap
foreach tap $taps {
    if {[llength [$tap getITerms]] == 1} {
        set buffer [[$tap getFirstOutput] getInst]
        odb::dbNet_destroy $tap
        odb::dbInst_destroy $buffer
        set taps [lsearch -all -inline -not -exact $taps $tap]
    }
}

detailed_placement

# GATED BANKS
source flow/buffer_clocks.tcl
source flow/clock_gates.tcl
set gates [bank_gates]
if {[llength $gates]} {
    set gates [build_gated_leaves $gates]
    set free_feeders [build_free_feeders $sys_root]
    set stand_ins [add_stand_ins $sys_root [concat [lmap gate $gates { $gate findITerm CLK }] \
        [lmap feeder $free_feeders { $feeder findITerm A }]]]
    detailed_placement
}

# TREES
# The clk_sys tree hangs from u_occ_sys, fixed at the die centre, and the clk_tx subtrees from
# the taps. The pad nets up to the controllers and muxes are listed too, so that their long
# wires are buffered as trunks.
set tree_nets [concat [list $sys_root $cfg_root] $taps]
foreach port {clk_sys clk_tx clk_cfg scan_clk} {
    lappend tree_nets [[$block findBTerm $port] getNet]
}
# CONTROLLER SELECTS
# A release that sets select_buffer drives the net of the controllers' mux selects from a buffer
# beside its gate.
if {[info exists select_buffer]} {
    set net [[[$block findInst u_occ_sys.u_clock_mux.u_cell] findITerm S] getNet]
    set driver [$net getFirstOutput]
    set box [[$driver getInst] getBBox]
    set buffer [add_buffer controller_select_buffer $select_buffer [$box xMax] [$box yMin]]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm X] getNet] setSigType SIGNAL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
        }
    }
    [$buffer findITerm A] connect $net
    detailed_placement
    puts "controller selects: [llength [[[$buffer findITerm X] getNet] getITerms]] pins behind $select_buffer"
}

# PAD TRUNKS
# A release that sets pad_trunk_spacing builds the clock pins' nets itself: from each pin, one
# chain of pad_trunk_buffer cells to each group of loads, east along the pin's row and then north
# or south, a buffer at most that far from the last and none on a macro or its halo. The tree
# builder's own trunks ended in small cells (0.85 ns from clk_sys to its controller, and 1.2 ns
# from scan_clk, run 57), and these nets then stay out of its list.
proc macro_at {x y} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
            return $box
        }
    }
    return ""
}

proc trunk_points {x0 y0 x1 y1} {
    set step [expr {round($::pad_trunk_spacing * $::dbu)}]
    set halo [expr {round(($::macro_halo + 2 * $::row_height) * $::dbu)}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set points {}
    set done 0
    while {$done < $length} {
        set reach [expr {min($done + $step, $length)}]
        while {1} {
            if {$reach <= abs($x1 - $x0)} {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $reach}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($reach - abs($x1 - $x0))}]
            }
            set box [macro_at $x $y]
            if {$box eq ""} break
            # Back off to the near side of the macro along the route
            set back [expr {$reach <= abs($x1 - $x0) ? ($x1 > $x0 ? $x - [$box xMin] : [$box xMax] - $x) :
                ($y1 > $y0 ? $y - [$box yMin] : [$box yMax] - $y)}]
            set reach [expr {$reach - $back - $halo}]
            if {$reach <= $done} {
                error [format "no room for a trunk buffer between %.0f and %.0f um along the route" \
                    [expr {$done / $::dbu}] [expr {$length / double($::dbu)}]]
            }
        }
        lappend points [list $x $y]
        set done $reach
    }
    return $points
}

if {[info exists pad_trunk_spacing]} {
    set trunk_nets {}
    foreach port $pad_trunk_ports {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set pin [$bterm getBBox]
        set px [$pin xMax]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # Loads within 200 um of each other form one group
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre_of [list [$iterm getInst]]] x y
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] gx gy members
                if {abs($gx - $x) + abs($gy - $y) < 200 * $dbu} {
                    lset groups $index [list $gx $gy [concat $members [list $iterm]]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $x $y [list $iterm]]
            }
        }
        set branch 0
        foreach group $groups {
            lassign $group gx gy members
            set upstream $net
            set count 0
            # The last buffer stands at the loads, unless the one before it is already within a
            # quarter of the spacing of them.
            set points [concat [list [list [expr {$px + round($::row_height * $dbu)}] $py]] [trunk_points $px $py $gx $gy]]
            if {[llength $points] > 1} {
                lassign [lindex $points end-1] lx ly
                if {abs($lx - $gx) + abs($ly - $gy) < $::pad_trunk_spacing * $dbu / 4} {
                    set points [lrange $points 0 end-1]
                }
            }
            foreach point $points {
                lassign $point x y
                set buffer [add_buffer ${port}_trunk_${branch}_$count $pad_trunk_buffer $x $y]
                [$buffer findITerm A] connect $upstream
                set upstream [[$buffer findITerm X] getNet]
                incr count
            }
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $upstream
            }
            lappend trunk_nets $net
            puts [format "pad trunk %s %d: %d buffers to %d loads at (%.0f, %.0f)" $port $branch $count [llength $members] \
                [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
            incr branch
        }
    }
    detailed_placement
    set kept {}
    foreach net $tree_nets {
        if {[lsearch -exact $trunk_nets $net] < 0} {
            lappend kept $net
        }
    }
    set tree_nets $kept
}

# A release that sets clock_cluster_diameter keeps each of the tree's lowest buffers that close
# to the gates, feeders and flops that it drives, and one that sets clock_load_ratio eases the
# tree's slew aim by that ratio over 0.6.
set cluster_options {}
if {[info exists clock_cluster_diameter]} {
    lappend cluster_options -sink_clustering_max_diameter $clock_cluster_diameter
}
if {[info exists clock_load_ratio]} {
    lappend cluster_options -load_ratio $clock_load_ratio
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_fanout -max_skew $clock_skew_target -apply_ndr none {*}$cluster_options
estimate_parasitics -placement


source scripts/clock_figures.tcl
if {[llength $gates]} {
    replace_stand_ins $stand_ins
    estimate_parasitics -placement
    if {[info exists lighter_tree_margin]} {
        lighten_tree
    }
}

# SPINE TAP BALANCE
# The subtrees under the taps differ in depth with the number of clk_tx flops in each column,
# so each tap that arrives early is delayed at its root until it meets the latest tap.
proc tap_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match clk_tx_spine_2_* [$inst getName]]} {
            return [$inst getName]
        }
        if {[$inst findITerm A] eq "NULL"} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set tap_pins {}
foreach pin [dict get [lindex [tree_members] 0] clk_tx] {
    set name [get_full_name $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [plain [string range $name 0 [expr {[string last / $name] - 1}]]]]]
    if {$inst ne "NULL"} {
        dict lappend tap_pins [tap_of [$inst findITerm CLK]] $pin
    }
}

proc latest {pins scene} {
    tcl::mathfunc::max {*}[lmap pin $pins { lindex [late_arrival $pin $scene] 1 }]
}

set target [tcl::mathfunc::max {*}[lmap tap [dict keys $tap_pins] { latest [dict get $tap_pins $tap] func_slow }]]
dict for {tap pins} $tap_pins {
    set added 0
    while {$target - [latest $pins func_slow] > 0.05 && $added < 20} {
        set box [[$block findInst $tap] getBBox]
        insert_buffer -net ${tap}_out -buffer_cell $clock_delay_buffer -buffer_name ${tap}_delay -net_name ${tap}_delayed \
            -location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]]
        incr added
    }
    puts [format "%s delayed by %d buffers to %.3f ns, latest tap %.3f ns" $tap $added [latest $pins func_slow] $target]
}

# CFG TREE BALANCE
# clk_cfg is edge-aligned with clk_sys outside the block, so its short tree is delayed at its
# root until its mean arrival meets clk_sys's at the slow corner. Buffers rather than delay
# cells keep the two trees scaling alike at the fast corner.
proc mean_late {tree scene} {
    set times {}
    foreach pin [dict get [lindex [tree_members] 0] $tree] {
        set found [late_arrival $pin $scene]
        if {[llength $found]} {
            lappend times [lindex $found 1]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# RELEASE ARRIVAL
# A release that sets sys_root_delay (ns, at the slow corner) keeps a released layout's clock
# arrival, to which a chip's trees were matched: the clk_sys tree is delayed at the controller's
# output, ahead of the tree's first buffer, by buffers until its mean arrival has risen by that
# much less half a buffer. It acts in every mode, and clk_cfg follows through its balance below.
if {[info exists sys_root_delay]} {
    set start [mean_late clk_sys func_slow]
    set occ_box [[$block findInst u_occ_sys.u_clock_mux.u_cell] getBBox]
    set added 0
    while {[mean_late clk_sys func_slow] - $start < $sys_root_delay - 0.025} {
        insert_buffer -net [$sys_root getName] -buffer_cell $clock_delay_buffer \
            -buffer_name clk_sys_delay -net_name clk_sys_delayed \
            -location [list [expr {[$occ_box xMax] / double($dbu) + 2.0}] [expr {[$occ_box yMin] / double($dbu)}]]
        incr added
        if {$added > 10} {
            error [format "clk_sys rose only %.3f ns after 10 buffers" [expr {[mean_late clk_sys func_slow] - $start}]]
        }
    }
    puts [format "clk_sys root delayed by %d buffers, mean arrival %.3f ns at the slow corner, %+.3f ns" \
        $added [mean_late clk_sys func_slow] [expr {[mean_late clk_sys func_slow] - $start}]]
    detailed_placement
}

set target [mean_late clk_sys func_slow]
set mux_box [[$block findInst u_cfg_clock_mux.u_cell] getBBox]
set added 0
while {[set gap [expr {[mean_late clk_cfg func_slow] - $target}]] < -0.05} {
    insert_buffer -net [$cfg_root getName] -buffer_cell $clock_delay_buffer \
        -buffer_name clk_cfg_delay -net_name clk_cfg_delayed \
        -location [list [expr {[$mux_box xMax] / double($dbu) + 2.0}] [expr {[$mux_box yMin] / double($dbu)}]]
    incr added
    if {$added > 40} {
        error [format "clk_cfg still arrives %.3f ns before clk_sys after 40 buffers" [expr {-$gap}]]
    }
}
puts [format "clk_cfg root delayed by %d buffers, mean arrival %+.3f ns from clk_sys at the slow corner" $added $gap]
detailed_placement

# REPAIR AFTER THE TREE
reread_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# EARLY BUFFER CLOCKS
# A grade that sets buffer_clock_lead gives each receive buffer's clock pin that lead over the
# mean clock of the registers that its read data reaches, in latest arrivals at the slow corner.
# The pin keeps the grade's margin inside the skew cap against the latest clk_sys register.
# Where that floor bounds the lead, the read registers' clocks are first delayed towards the
# latest register, by one buffer on each of their leaves, the slowest that stays under it. The
# pin then gets a branch buffer of its own beside the driver of a net higher in the clk_sys
# tree, so that the long wire to the SRAM loads the branch buffer and not the trunk above the
# registers, and maybe a delay buffer beside the SRAM. Of every net, size and delay tried, the
# arrival nearest the target and not before the floor is kept. The branch buffers still load
# the trunk a little, so the floor is measured again and pins before it are tuned again. This
# follows the repairs, which move registers and so their clocks. The buffers' inputs then
# capture earlier, which costs their setup room (ample) and adds to their hold.
# Nets above a pin's own in the tree, nearest first, below the tree's top buffer
proc upper_nets {iterm} {
    set top [[$::sys_root getFirstOutput] getInst]
    set nets {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[[$net getFirstOutput] getInst] eq $top} break
        lappend nets $net
    }
    return $nets
}

proc place_beside {inst other dx dy} {
    set box [$other getBBox]
    $inst setLocation [expr {[$box xMax] + round($dx * $::dbu)}] [expr {[$box yMin] + round($dy * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Connects the branch buffer to a net with a master, and the clock pin through the delay buffer
# or not, and returns the pin's arrival
proc try_branch {inst branch delay net master delayed} {
    place_beside $branch [[$net getFirstOutput] getInst] 2 0
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $net
    $branch swapMaster [$::db findMaster $master]
    set clock_pin [$inst findITerm A_CLK]
    set branch_net [[$branch findITerm X] getNet]
    $clock_pin disconnect
    [$delay findITerm A] disconnect
    if {$delayed} {
        [$delay findITerm A] connect $branch_net
        $clock_pin connect [[$delay findITerm X] getNet]
    } else {
        $clock_pin connect $branch_net
    }
    estimate_parasitics -placement
    clock_pin_arrival $inst
}

# The arrival nearest the target and not before the floor, of every net, size and delay
proc tune_buffer_clock {inst branch delay levels target floor} {
    set best {}
    foreach net $levels {
        foreach master $::branch_buffers {
            foreach delayed {0 1} {
                set arrival [try_branch $inst $branch $delay $net $master $delayed]
                if {$arrival < $floor} continue
                set miss [expr {abs($arrival - $target)}]
                if {![llength $best] || $miss < [lindex $best 0]} {
                    set best [list $miss $net $master $delayed]
                }
            }
        }
    }
    if {![llength $best]} {
        error "[$inst getName]: no branch of the clk_sys tree reaches its clock after [format %.3f $floor] ns"
    }
    lassign $best miss net master delayed
    try_branch $inst $branch $delay $net $master $delayed
    list [lsearch -exact $levels $net] $master $delayed
}

if {[info exists buffer_clock_lead]} {
    source flow/buffer_clocks.tcl
    set latest [latest_register]
    set floor [expr {$latest - [dict get $skew_limits clk_sys] + $buffer_skew_margin}]
    set buffer_clocks {}
    foreach inst [$block getInsts] {
        if {![string match $buffer_master [[$inst getMaster] getName]]} continue
        set name [plain [$inst getName]]
        set readers [read_registers $inst A_DOUT*]
        set start [clock_pin_arrival $inst]

        # Read registers
        set read_delay none
        if {[mean [clock_arrivals $readers]] - $floor < $buffer_clock_lead} {
            set leaves {}
            foreach register $readers {
                dict lappend leaves [[[$register findITerm CLK] getNet] getName] $register
            }
            set delays {}
            dict for {leaf registers} $leaves {
                set buffer [add_buffer [cell_base $inst]_read_delay_[llength $delays] [lindex $read_delay_buffers 0] 0 0]
                place_beside $buffer [lindex $registers 0] 0 4
                [$buffer findITerm A] connect [$block findNet $leaf]
                foreach register $registers {
                    [$register findITerm CLK] disconnect
                    [$register findITerm CLK] connect [[$buffer findITerm X] getNet]
                }
                lappend delays $buffer
            }
            foreach master $read_delay_buffers {
                foreach buffer $delays {
                    $buffer swapMaster [$db findMaster $master]
                }
                estimate_parasitics -placement
                if {[tcl::mathfunc::max {*}[clock_arrivals $readers]] <= $latest} {
                    set read_delay $master
                    break
                }
            }
            if {$read_delay eq "none"} {
                foreach buffer $delays {
                    set input [[$buffer findITerm A] getNet]
                    set output [[$buffer findITerm X] getNet]
                    foreach iterm [$output getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $input
                        }
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output
                }
                estimate_parasitics -placement
            }
        }
        set read_mean [mean [clock_arrivals $readers]]

        # Branch and delay buffers
        set levels [upper_nets [$inst findITerm A_CLK]]
        set branch [add_buffer [cell_base $inst]_clock_branch [lindex $branch_buffers 0] 0 0]
        set delay [add_buffer [cell_base $inst]_clock_delay $clock_delay_buffer 0 0]
        place_beside $delay $inst 0 -4
        set choice [tune_buffer_clock $inst $branch $delay $levels [expr {max($read_mean - $buffer_clock_lead, $floor)}] $floor]
        dict set buffer_clocks $inst [list $name $start $read_delay $read_mean $branch $delay $levels $choice]
    }

    # The floor again, after the branch buffers
    for {set pass 0} {$pass < 3} {incr pass} {
        set latest [latest_register]
        set floor [expr {$latest - [dict get $skew_limits clk_sys] + $buffer_skew_margin}]
        set tuned 0
        dict for {inst entry} $buffer_clocks {
            lassign $entry name start read_delay read_mean branch delay levels choice
            if {[clock_pin_arrival $inst] >= $floor} continue
            set choice [tune_buffer_clock $inst $branch $delay $levels [expr {max($read_mean - $buffer_clock_lead, $floor)}] \
                $floor]
            dict set buffer_clocks $inst [list $name $start $read_delay $read_mean $branch $delay $levels $choice]
            incr tuned
        }
        puts [format "buffer clocks: latest clk_sys register %.3f ns, earliest allowed arrival %.3f ns, %d pins tuned again" \
            $latest $floor $tuned]
        if {!$tuned} break
    }

    dict for {inst entry} $buffer_clocks {
        lassign $entry name start read_delay read_mean branch delay levels choice
        lassign $choice level master delayed
        if {!$delayed} {
            set output [[$delay findITerm X] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
        }
    }
    estimate_parasitics -placement
    dict for {inst entry} $buffer_clocks {
        lassign $entry name start read_delay read_mean branch delay levels choice
        lassign $choice level master delayed
        set arrival [clock_pin_arrival $inst]
        puts [format "%s: clock %.3f ns, read registers delayed by %s, branch %s %d levels up%s to %.3f ns, %.3f ns ahead of its read registers" \
            $name $start $read_delay $master [expr {$level + 1}] [expr {$delayed ? " and a delay buffer" : ""}] $arrival \
            [expr {$read_mean - $arrival}]]
    }
    puts [format "buffer clock lead %.2f ns, earliest allowed arrival %.3f ns (latest clk_sys register %.3f ns)" \
        $buffer_clock_lead $floor [latest_register]]

    # Should the spread from the earliest buffer to the latest register still pass the cap less
    # half the margin, the earliest buffer gets a delay buffer more.
    set cap [expr {[dict get $skew_limits clk_sys] - $buffer_skew_margin / 2}]
    for {set round 0} {$round < 16} {incr round} {
        set latest [tcl::mathfunc::max {*}[lmap pin [dict get [lindex [tree_members] 0] clk_sys] {
            lindex [late_arrival $pin func_slow] 1 }]]
        set earliest {}
        foreach inst [$block getInsts] {
            if {[string match $buffer_master [[$inst getMaster] getName]] &&
                (![llength $earliest] || [clock_pin_arrival $inst] < [clock_pin_arrival $earliest])} {
                set earliest $inst
            }
        }
        set spread [expr {$latest - [clock_pin_arrival $earliest]}]
        if {$spread <= $cap} break
        set name [plain [$earliest getName]]
        set box [$earliest getBBox]
        insert_buffer -load_pins [list [sta_pin $earliest A_CLK]] -buffer_cell $clock_delay_buffer \
            -buffer_name [cell_base $earliest]_cap_delay_$round -net_name [cell_base $earliest]_cap_clock_$round \
            -location [list [expr {[$box xMin] / double($dbu) + 4.0}] [expr {[$box yMin] / double($dbu) - 4.0}]]
        estimate_parasitics -placement
        puts [format "%s: spread %.3f ns over the %.3f ns left in the cap, delayed to %.3f ns" $name $spread $cap \
            [clock_pin_arrival $earliest]]
    }
    if {$spread > $cap} {
        puts [format "buffer clocks: spread %.3f ns still over the %.3f ns left in the cap" $spread $cap]
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_connect
}

# CLOCK AND SLACK REPORTS
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
with_output_to_variable figures { report_clock_figures }
set file [open $reports/cts_clocks.rpt w]
puts $file $figures
close $file
puts $figures
report_slack_summary $reports/cts_summary.rpt

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
