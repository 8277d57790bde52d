# Run alone, the script times one mode at one corner in a session of its own, as sign-off
# does, and fails when a limit is missed.
if {[info exists ::env(FIGURES_DEF)]} {
    source flow/settings.tcl
    read_lefs
    read_def $::env(FIGURES_DEF)
    foreach lib [set $::env(FIGURES_CORNER)_libs] {
        read_liberty $lib
    }
    read_sdc $sdc_dir/$::env(FIGURES_MODE).sdc
    set_propagated_clock [all_clocks]
    source $wire_rc
    scale_estimates $::env(FIGURES_CORNER)
    if {[info exists ::env(FIGURES_ROUTED)] && $::env(FIGURES_ROUTED) && [info exists rc_scale]} {
        extract_routed $::env(FIGURES_CORNER)
    } elseif {[info exists ::env(FIGURES_ROUTED)] && $::env(FIGURES_ROUTED)} {
        # The timer sees extracted parasitics only once they are read back
        set spef $flow_dir/clock_figures_$::env(FIGURES_MODE)_$::env(FIGURES_CORNER).spef
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# TREES
# A register belongs to the tree whose controller output its clock pin traces back to.
set tree_roots {
    u_occ_sys.u_clock_mux.u_cell clk_sys
    u_occ_tx.u_clock_mux.u_cell clk_tx
    u_cfg_clock_mux.u_cell clk_cfg
}

proc tree_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[dict exists $::tree_roots [$inst getName]]} {
            return [dict get $::tree_roots [$inst getName]]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The latest arrival of the rising clock edge at a pin, from the pad, in ns.
proc late_arrival {pin scene} {
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$scene_option -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock $late]
    }
    return {}
}

proc plain {name} {
    string map {\\ {}} $name
}

# {tree {clock pins}}, {port {d pin s pin}} of the D/S flops, {tree {SRAM clock pins}} and the
# flops that no tree reaches. Only the clock controllers' own flops stand ahead of the trees.
proc tree_members {} {
    set block [ord::get_db_block]
    set trees {}
    set untraced {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        if {[info exists ::spare_prefix] && [string match $::spare_prefix* [$inst getName]]} continue
        set tree [tree_of $clock_pin]
        if {$tree ne ""} {
            dict set trees [plain [$inst getName]] $tree
        } elseif {![string match u_occ_* [$inst getName]]} {
            lappend untraced [plain [$inst getName]]
        }
    }
    set members {}
    set ports {}
    foreach pin [all_registers -clock_pins] {
        set name [plain [get_full_name $pin]]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![dict exists $trees $inst]} continue
        dict lappend members [dict get $trees $inst] $pin
        if {[regexp {g_port\[(\d)\]\.u_tx\.u_encoder\.ds_([ds])\$} $inst -> index wire]} {
            dict set ports [expr {$index + 1}] $wire $pin
        }
    }
    # SRAM clock pins are sinks of the same trees
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        set tree [tree_of [$inst findITerm A_CLK]]
        if {$tree ne ""} {
            set name [string map {[ \\[ ] \\]} [plain [$inst getName]]]
            dict lappend macros $tree [get_pins $name/A_CLK]
        }
    }
    list $members $ports $macros $untraced
}

# SPARE CELLS
# Spare cells are left out of the trees above and checked here instead: every input on a tie
# cell, so a spare flop's clock is on no tree, and every output open but a tie cell's, which
# drives spare inputs alone.
# A spare that an ECO put to use is named in its list (SPARES_USED, lines of instance, pin and
# net); such a spare is checked only to be off every tree.
proc used_spares {} {
    set used {}
    if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} {
        return $used
    }
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        if {[catch {llength $line} fields] || $fields != 3} {
            close $file
            error "spare list $::env(SPARES_USED): cannot read '$line'"
        }
        dict set used [lindex $line 0] 1
    }
    close $file
    return $used
}

proc spare_faults {} {
    set faults {}
    set count 0
    set used [used_spares]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_prefix* [$inst getName]]} continue
        incr count
        set name [plain [$inst getName]]
        if {[dict exists $used [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [tree_of $iterm] ne ""} {
                    lappend faults "used spare $name/[[$iterm getMTerm] getName] is on the [tree_of $iterm] tree"
                }
            }
            continue
        }
        set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ||
                    [llength [$net getBTerms]]} {
                    lappend faults "spare $name/$pin is not tied"
                }
                if {$pin eq "CLK" && [tree_of $iterm] ne ""} {
                    lappend faults "spare $name is clocked by the [tree_of $iterm] tree"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {$load ne $iterm && (!$tie || ![string match $::spare_prefix* [[$load getInst] getName]])} {
                        lappend faults "spare $name/$pin drives [plain [[$load getInst] getName]]"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend faults "spare $name/$pin drives a port"
                }
            }
        }
    }
    list $count $faults
}

# PORT REGISTERS
# The first registers behind the data inputs and the last ones ahead of the data outputs, by
# tree. The chip's timing was closed against their mean clock arrival.
proc port_registers {} {
    set pins [get_fanout -from [get_ports {rx* tc_in_* s_axi_*}] -endpoints_only -flat]
    foreach pin [get_fanin -to [get_ports {link* ds* tc_out_* s_axi_*}] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            lappend pins $pin
        }
    }
    set registers {}
    set block [ord::get_db_block]
    foreach pin $pins {
        set name [plain [get_full_name $pin]]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set tree [tree_of [$inst findITerm CLK]]
        if {$tree ne ""} {
            dict set registers $tree [$inst getName] [get_pins [string map {[ \\[ ] \\]} [plain [$inst getName]]]/CLK]
        }
    }
    return $registers
}

# Each scene is {mode corner name}; an empty name times the session's only scene.
proc report_clock_figures {{scenes {}}} {
    lassign [tree_members] members ports macros untraced
    set port_pins [port_registers]
    if {![llength $scenes]} {
        foreach mode $::modes {
            foreach corner $::corners {
                lappend scenes [list $mode $corner ${mode}_$corner]
            }
        }
    }
    set misses {}
    puts [format "%-8s %-5s %-8s %-9s %6s %10s %6s %6s %6s %13s" mode corner tree clock sinks insertion skew limit \
        flops "SRAM pins"]
    foreach entry $scenes {
        lassign $entry mode corner scene
        set means {}
        foreach tree {clk_sys clk_tx clk_cfg} {
            set late {}
            set sram_late {}
            set clock ""
            foreach pin [dict get $members $tree] {
                set found [late_arrival $pin $scene]
                if {[llength $found]} {
                    lassign $found clock time
                    lappend late $time
                }
            }
            set flop_skew [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] : 0}]
            if {[dict exists $macros $tree]} {
                foreach pin [dict get $macros $tree] {
                    set found [late_arrival $pin $scene]
                    if {[llength $found]} {
                        lappend sram_late [lindex $found 1]
                    }
                }
            }
            set sram_range [expr {[llength $sram_late] ? [format "%.3f-%.3f" [tcl::mathfunc::min {*}$sram_late] \
                [tcl::mathfunc::max {*}$sram_late]] : "-"}]
            set late [concat $late $sram_late]
            if {![llength $late]} {
                lappend misses "$mode $corner $tree: no clock reaches the tree"
                continue
            }
            set top [tcl::mathfunc::max {*}$late]
            set skew [expr {$top - [tcl::mathfunc::min {*}$late]}]
            dict set means $tree [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
            set limit ""
            if {[dict exists $::insertion_limits $tree]} {
                set limit [format "%.1f/%.1f" [dict get $::insertion_limits $tree] [dict get $::skew_limits $tree]]
                if {$top > [dict get $::insertion_limits $tree]} {
                    lappend misses [format "%s %s %s insertion %.3f ns" $mode $corner $tree $top]
                }
                if {$skew > [dict get $::skew_limits $tree]} {
                    lappend misses [format "%s %s %s skew %.3f ns" $mode $corner $tree $skew]
                }
            }
            puts [format "%-8s %-5s %-8s %-9s %6d %10.3f %6.3f %6s %6.3f %13s" $mode $corner $tree $clock [llength $late] \
                $top $skew $limit $flop_skew $sram_range]
        }
        if {$mode eq "func" && [dict exists $means clk_cfg] && [dict exists $means clk_sys]} {
            set gap [expr {[dict get $means clk_cfg] - [dict get $means clk_sys]}]
            puts [format "%-8s %-5s clk_cfg mean arrival %+.3f ns from clk_sys's (limit %.1f)" $mode $corner $gap $::cfg_balance]
            if {abs($gap) > $::cfg_balance} {
                lappend misses [format "%s %s clk_cfg mean %+.3f ns from clk_sys" $mode $corner $gap]
            }
        }
        set offsets {}
        for {set port 1} {$port <= 8} {incr port} {
            if {![dict exists $ports $port d] || ![dict exists $ports $port s]} {
                lappend misses "$mode $corner: no D and S flops found for ds$port"
                continue
            }
            set times {}
            foreach wire {d s} {
                lappend times [lindex [late_arrival [dict get $ports $port $wire] $scene] 1]
            }
            set offset [expr {abs([lindex $times 0] - [lindex $times 1])}]
            lappend offsets [format "%d:%.0f" $port [expr {$offset * 1000}]]
            if {$offset > $::ds_offset_limit} {
                lappend misses [format "%s %s ds%d launch offset %.0f ps" $mode $corner $port [expr {$offset * 1000}]]
            }
        }
        puts [format "%s %s D/S launch offset (ps, limit %.0f) by port: %s" $mode $corner [expr {$::ds_offset_limit * 1000}] [join $offsets { }]]
        set means {}
        foreach tree {clk_sys clk_tx clk_cfg} {
            if {![dict exists $port_pins $tree]} {
                lappend misses "$mode $corner: no port registers found on $tree"
                continue
            }
            set times [lmap pin [dict values [dict get $port_pins $tree]] { lindex [late_arrival $pin $scene] 1 }]
            lappend means [format "%s %d %.4f" $tree [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        puts [format "%s %s port registers mean arrival: %s" $mode $corner [join $means {, }]]
    }
    if {[llength $untraced]} {
        lappend misses "[llength $untraced] flops reached by no tree, such as [lindex $untraced 0]"
    }
    if {[info exists ::spare_prefix]} {
        lassign [spare_faults] count faults
        puts "spare cells: $count, off every tree with inputs tied and outputs open: [expr {[llength $faults] ? "no" : "yes"}]"
        if {!$count} {
            lappend misses "no spare cells"
        }
        lappend misses {*}$faults
    }
    foreach miss $misses {
        puts "MISS $miss"
    }
    return [llength $misses]
}

if {[info exists ::env(FIGURES_DEF)]} {
    set count [report_clock_figures [list [list $::env(FIGURES_MODE) $::env(FIGURES_CORNER) ""]]]
    if {$count} {
        puts "clock figures: $count limits missed"
        exit 1
    }
    puts "clock figures: every limit met"
}
