source flow/settings.tcl

read_db $flow_dir/detail.odb
read_libraries
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets held since placement let go while the chains join them, and are held again after.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAINS
# A flop belongs to the pad clock that reaches it in the functional mode, so the trace takes
# the A0 side of each clock mux and the clock input of each gate.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
            sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    return ""
}

# Spare flops stay off the chains, their scan pins tied.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "no pad clock reaches [$inst getName]"
    }
    dict lappend flops $domain $inst
}

# SYNCHRONIZER PAIRS
# A first stage is stitched straight into its own second stage, so that its output feeds
# nothing but that flop and no chain can end on it.
set follower {}
set led {}
foreach inst [concat {*}[dict values $flops]] {
    if {![string match $sync_first_stage [$inst getName]]} continue
    set next {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            lappend next [$load getInst]
        }
    }
    if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set follower $inst [lindex $next 0]
    dict set led [lindex $next 0] $inst
}

# CHAINS PER DOMAIN
set domains [lsort [dict keys $flops]]
set chains {}
foreach domain $domains {
    dict set chains $domain [expr {([llength [dict get $flops $domain]] + $scan_chain_limit - 1) / $scan_chain_limit}]
}
set needed [tcl::mathop::+ {*}[dict values $chains]]
puts "scan flops by domain: [join [lmap domain $domains { format "%s %d" $domain [llength [dict get $flops $domain]] }] {, }]"
puts "chains of at most $scan_chain_limit without mixing domains: $needed needed, $scan_chain_count ports"

# Where the flops need more chains than there are ports, the domain that leaves the fewest
# flops over gives up a chain. Those flops stay off the chains and are listed.
while {$needed > $scan_chain_count} {
    set best ""
    foreach domain $domains {
        set count [dict get $chains $domain]
        if {$count < 2} continue
        set over [expr {[llength [dict get $flops $domain]] - $scan_chain_limit * ($count - 1)}]
        if {$best eq "" || $over < $least} {
            set best $domain
            set least $over
        }
    }
    dict incr chains $best -1
    incr needed -1
    puts "SCAN FAULT: $best has $least flops more than [dict get $chains $best] chains of $scan_chain_limit hold"
}

# ORDER BY LOCATION
# Each domain is walked in a serpentine of horizontal bands, two bands to a chain, and cut
# into chains of equal length.
proc serpentine {units chain_count} {
    set ys [lmap unit $units { lindex [centre [lindex $unit end]] 1 }]
    set y0 [tcl::mathfunc::min {*}$ys]
    set band [expr {max(1, ([tcl::mathfunc::max {*}$ys] - $y0 + 1) / (2 * $chain_count))}]
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit end]] x y
        set row [expr {($y - $y0) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set order {}
set left_off {}
foreach domain $domains {
    set units {}
    foreach inst [dict get $flops $domain] {
        if {[dict exists $follower $inst]} continue
        if {[dict exists $led $inst]} {
            lappend units [list [dict get $led $inst] $inst]
        } else {
            lappend units [list $inst]
        }
    }
    set count [dict get $chains $domain]
    set length [expr {([llength [dict get $flops $domain]] + $count - 1) / $count}]
    set chain {}
    set made 0
    foreach unit [serpentine $units $count] {
        if {$made == $count} {
            lappend left_off {*}$unit
            continue
        }
        if {[llength $chain] >= $length || [llength $chain] + [llength $unit] > $scan_chain_limit} {
            lappend order [list $domain $chain]
            set chain {}
            if {[incr made] == $count} {
                lappend left_off {*}$unit
                continue
            }
        }
        lappend chain {*}$unit
    }
    if {[llength $chain]} {
        lappend order [list $domain $chain]
    }
}

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

set master [$db findMaster $scan_port_buffer]
set core [$block getCoreArea]
set index 0
foreach entry $order {
    lassign $entry domain chain

    # scan_in through a buffer beside its pin
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set pin_net [$bterm getNet]
    if {$pin_net eq "NULL"} {
        set pin_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $pin_net
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $master scan_in_buffer_$index]
    $buffer setLocation [expr {[$core xMin] + round(5 * $dbu)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pin_net
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm X] connect $previous
    # Repair may otherwise move the buffer towards its chain and leave a long wire from the pin
    # to its input, which breaks the antenna rule.
    if {[info exists hold_scan_in_buffers]} {
        $buffer setDoNotTouch 1
    }

    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    # scan_out is driven by the output buffer that tied it low
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] has no output buffer"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
    incr index
}
foreach inst $left_off {
    puts "SCAN FAULT: [$inst getName] stays off the chains"
}

# CHAIN FILE
set file [open $flow_dir/scan_chains.txt w]
puts $file "# chain position domain instance; position 0 loads from scan_in\[chain\], the last drives scan_out\[chain\]; flops off every chain have -"
set index 0
foreach entry $order {
    lassign $entry domain chain
    puts [format "chain %2d %-8s %3d flops" $index $domain [llength $chain]]
    set position 0
    foreach inst $chain {
        puts $file "$index $position $domain [string map {\\ {}} [$inst getName]]"
        incr position
    }
    incr index
}
foreach inst $left_off {
    puts $file "- - [clock_source [$inst findITerm CLK]] [string map {\\ {}} [$inst getName]]"
}
close $file

# SCAN ENABLE TREE
# Placement left scan_en as a chain of buffers and inverter pairs, over twenty deep. The
# enables are taken off it and given a tree of eight-way branches in chain order, so that each
# leaf serves neighbouring flops.
proc is_repeater {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]}
}

set port_net [[$block findBTerm scan_en] getNet]
set old_tree {}
set level [list $port_net]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                lappend old_tree $inst
                lappend next [[lindex [lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }] 0] getNet]
            }
        }
    }
    set level $next
}
foreach inst [concat {*}[lmap entry $order { lindex $entry 1 }] $left_off] {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    lappend enables $iterm
}

set pruned 1
while {$pruned} {
    set pruned 0
    foreach inst $old_tree {
        set out [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$out getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set old_tree [lsearch -all -inline -not -exact $old_tree $inst]
            set pruned 1
            break
        }
    }
}

set branch_master [$db findMaster $scan_enable_buffer]
set level $enables
set depth 0
while {[llength $level] > 1} {
    set next {}
    for {set first 0} {$first < [llength $level]} {incr first 8} {
        set group [lrange $level $first [expr {$first + 7}]]
        set xs [lmap iterm $group { lindex [centre [$iterm getInst]] 0 }]
        set ys [lmap iterm $group { lindex [centre [$iterm getInst]] 1 }]
        set name scan_enable_${depth}_[expr {$first / 8}]
        set buffer [odb::dbInst_create $block $branch_master $name]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend next [$buffer findITerm A]
    }
    set level $next
    incr depth
}
foreach iterm $level {
    $iterm connect $port_net
}
set port_loads [llength [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
puts "scan_en tree: [llength $enables] enables under $depth levels of buffers, [llength $old_tree] buffers left for the controllers, $port_loads loads at the port"
if {$port_loads > 8} {
    error "scan_en drives $port_loads loads at its port"
}

detailed_placement
check_placement
global_connect

if {[info exists hold_scan_in_buffers]} {
    foreach inst [$block getInsts] {
        if {[string match scan_in_buffer_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

foreach net $held_nets {
    $net setDoNotTouch 1
}

write_db $flow_dir/scan_stitch.odb
write_def $flow_dir/scan_stitch.def
write_verilog $flow_dir/scan_stitch.v
