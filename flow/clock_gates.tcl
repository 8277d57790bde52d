# Clock gates of the register banks, the clock controllers' own excepted
proc bank_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Pins in groups of at most size, halved across the wider spread of their cells
proc split_groups {iterms size} {
    set count [llength $iterms]
    if {$count <= $size} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [centre_of [list [$iterm getInst]]] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index $axis $keyed] { lindex $entry 2 }]
    set groups [expr {($count + $size - 1) / $size}]
    set left [expr {round($count * ($groups / 2) / double($groups))}]
    concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size] [split_groups [lrange $sorted $left end] $size]
}

# Pins in groups whose cells span at most span um, half the perimeter of their box, halved
# across the wider spread
proc split_span {iterms span} {
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [centre_of [list [$iterm getInst]]] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || $dx + $dy <= $span * $::dbu} {
        return [list $iterms]
    }
    set sorted [lmap entry [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $keyed] { lindex $entry 2 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_span [lrange $sorted 0 [expr {$half - 1}]] $span] [split_span [lrange $sorted $half end] $span]
}

# A release that sets leaf_span first splits a leaf level's sinks by span, so that no leaf
# drives a long wire in a sparse part of the core, and then by fanout.
proc leaf_groups {iterms} {
    if {![info exists ::leaf_span]} {
        return [split_groups $iterms $::clock_fanout]
    }
    set groups {}
    foreach part [split_span $iterms $::leaf_span] {
        lappend groups {*}[split_groups $part $::clock_fanout]
    }
    return $groups
}

# GATED LEAVES
# A gate has one weak drive strength, so it drives leaf buffers of its own bank and never the
# flops. Its leaves group the bank's flops by place, and the gate stands among its leaves. A
# bank spread wider than gated_bank_span gets a copy of its gate for each part, on the same
# enable, since one weak gate would come late at the far leaves. The gates' clock inputs are
# parked until the tree above is built.
proc build_gated_leaves {gates} {
    set placed {}
    set leaf_count 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set parts [split_span $sinks $::gated_bank_span]
        set copy 0
        foreach part $parts {
            set driver $gate
            set part_net $net
            if {$copy > 0} {
                set driver [odb::dbInst_create $::block [$gate getMaster] [cell_base $gate]_copy_$copy]
                foreach pin {GATE SCE} {
                    [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set part_net [odb::dbNet_create $::block [cell_base $gate]_copy_${copy}_out]
                $part_net setSigType CLOCK
                [$driver findITerm GCLK] connect $part_net
            }
            incr copy
            set leaves {}
            foreach group [leaf_groups $part] {
                lassign [centre_of [lmap iterm $group { $iterm getInst }]] x y
                set leaf [add_buffer [cell_base $driver]_leaf_[llength $leaves] $::gated_leaf_buffer $x $y]
                [$leaf findITerm A] connect $part_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect [[$leaf findITerm X] getNet]
                }
                lappend leaves $leaf
            }
            incr leaf_count [llength $leaves]
            lassign [centre_of $leaves] x y
            $driver setLocation [expr {round($x)}] [expr {round($y)}]
            $driver setPlacementStatus PLACED
            [$driver findITerm CLK] disconnect
            lappend placed $driver
        }
    }
    puts [format "gated leaves: %d gates, %d copies for wide banks, %d leaf buffers" [llength $gates] \
        [expr {[llength $placed] - [llength $gates]}] $leaf_count]
    return $placed
}

# FREE LEAVES AND FEEDERS
# The free clk_sys flops and the SRAM clock pins get leaves and feeders of their own in the same
# way, so that each gate stands where a free feeder does, two cells above the flops. A feeder's
# leaves lie within the span of a gated bank.
proc build_free_feeders {root} {
    set sinks {}
    foreach iterm [$root getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && (($pin eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL") ||
            ($pin eq "A_CLK" && $master in $::sram_masters))} {
            lappend sinks $iterm
        }
    }
    set leaf_inputs {}

    # A release that sets sram_own_leaves gives each SRAM clock pin a leaf of its own just below
    # the pin, since the macro's centre, by which the groups go, lies far from its pin.
    if {[info exists ::sram_own_leaves]} {
        set flops {}
        foreach iterm $sinks {
            if {[[$iterm getMTerm] getName] ne "A_CLK"} {
                lappend flops $iterm
                continue
            }
            set pin [$iterm getBBox]
            set macro [[$iterm getInst] getBBox]
            set y [expr {[$macro yMin] - round(($::macro_halo + $::row_height) * $::dbu)}]
            set leaf [add_buffer free_leaf_[llength $leaf_inputs] $::gated_leaf_buffer [$pin xMin] $y]
            $iterm disconnect
            $iterm connect [[$leaf findITerm X] getNet]
            lappend leaf_inputs [$leaf findITerm A]
        }
        set sinks $flops
    }
    foreach group [leaf_groups $sinks] {
        lassign [centre_of [lmap iterm $group { $iterm getInst }]] x y
        set leaf [add_buffer free_leaf_[llength $leaf_inputs] $::gated_leaf_buffer $x $y]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect [[$leaf findITerm X] getNet]
        }
        lappend leaf_inputs [$leaf findITerm A]
    }
    set feeders {}
    foreach part [split_span $leaf_inputs $::gated_bank_span] {
        foreach group [split_groups $part $::clock_fanout] {
            lassign [centre_of [lmap iterm $group { $iterm getInst }]] x y
            set feeder [add_buffer free_feeder_[llength $feeders] $::free_feeder_buffer $x $y]
            foreach iterm $group {
                $iterm connect [[$feeder findITerm X] getNet]
            }
            lappend feeders $feeder
        }
    }
    puts [format "free leaves: %d flops and SRAM pins under %d leaves and %d feeders" [llength $sinks] [llength $leaf_inputs] [llength $feeders]]
    return $feeders
}

# STAND-IN SINKS
# The tree builder balances only register clock pins, so each gate and free feeder gets a
# stand-in flop at its place for the build, and then takes that flop's clock net.
proc add_stand_ins {root nodes} {
    set stand_ins {}
    foreach node $nodes {
        lassign [centre_of [list [$node getInst]]] x y
        set flop [odb::dbInst_create $::block [$::db findMaster $::stand_in_flop] stand_in_[llength $stand_ins]]
        $flop setLocation [expr {round($x)}] [expr {round($y)}]
        $flop setPlacementStatus PLACED
        [$flop findITerm CLK] connect $root
        lappend stand_ins [list $flop $node]
    }
    return $stand_ins
}

proc replace_stand_ins {stand_ins} {
    foreach entry $stand_ins {
        lassign $entry flop node
        set net [[$flop findITerm CLK] getNet]
        odb::dbInst_destroy $flop
        $node connect $net
    }
    puts "stand-in sinks: [llength $stand_ins] replaced by their gates and feeders"
}

# LIGHTER TREE
# Once the gated tree is measured, the tree builder's clk_sys buffers above the gates and free
# feeders step down in size, first those of size 16 and then those of size 8, each step all
# together. A step is kept only while no more pins miss their slew limit, the latest sink stays
# lighter_tree_margin under the insertion cap, the spread over every sink stays as far under the
# skew cap and the port registers' mean arrival moves by no more than lighter_tree_shift from
# the gated tree's. The first step that misses is undone and ends the search.
proc clk_sys_figures {} {
    lassign [tree_members] members ports macros
    set late [lmap pin [concat [dict get $members clk_sys] [dict get $macros clk_sys]] {
        lindex [late_arrival $pin func_slow] 1 }]
    set port_late [lmap pin [dict values [dict get [port_registers] clk_sys]] { lindex [late_arrival $pin func_slow] 1 }]
    list [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [mean $port_late] [sta::max_slew_violation_count]
}

proc lighten_tree {} {
    set buffers {}
    foreach inst [$::block getInsts] {
        if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
            [tree_of [$inst findITerm A]] eq "clk_sys"} {
            lappend buffers $inst
        }
    }
    lassign [clk_sys_figures] insertion skew port_mean slews
    puts [format "lighter tree: gated tree with %d buffers above the gates, insertion %.3f ns, skew %.3f ns, port mean %.3f ns, %d slew misses" \
        [llength $buffers] $insertion $skew $port_mean $slews]
    set insertion_cap [expr {[dict get $::insertion_limits clk_sys] - $::lighter_tree_margin}]
    set skew_cap [expr {[dict get $::skew_limits clk_sys] - $::lighter_tree_margin}]
    set step 0
    foreach {from to} {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4} {
        incr step
        set changed {}
        foreach inst $buffers {
            set master [[$inst getMaster] getName]
            if {$master eq $from} {
                lappend changed [list $inst $master]
                $inst swapMaster [$::db findMaster $to]
            }
        }
        estimate_parasitics -placement
        lassign [clk_sys_figures] new_insertion new_skew new_mean new_slews
        set kept [expr {$new_slews <= $slews && $new_insertion <= $insertion_cap && $new_skew <= $skew_cap &&
            abs($new_mean - $port_mean) <= $::lighter_tree_shift}]
        puts [format "lighter tree: step %d, %d buffers from $from to $to, insertion %.3f ns, skew %.3f ns, port mean %.3f ns, %d slew misses, %s" \
            $step [llength $changed] $new_insertion $new_skew $new_mean $new_slews [expr {$kept ? "kept" : "undone"}]]
        if {!$kept} {
            foreach entry $changed {
                lassign $entry inst master
                $inst swapMaster [$::db findMaster $master]
            }
            estimate_parasitics -placement
            break
        }
    }
}
