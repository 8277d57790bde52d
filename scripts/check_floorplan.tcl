source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/detail.odb"}]
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Utilization is judged where the core was sized, before scan, trees, repair and fill.
# A redesigned floorplan is judged on its own setting, and its macro places against its
# committed figures.
set judge_utilization [expr {![info exists ::env(CHECK_UTILIZATION)] || $::env(CHECK_UTILIZATION)}]
set own_floorplan [info exists macro_layout]
set planned [expr {$own_floorplan ? $core_utilization : 0.52}]
if {$judge_utilization && (abs($core_utilization - $planned) > 1e-9 || abs($utilization - 100 * $planned) > 3.0)} {
    fault [format "utilization %.1f%% with a setting of %.2f, against %.0f%%" $utilization $core_utilization [expr {100 * $planned}]]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.05} {
    fault [format "core aspect %.2f, against 3:2 with the long side south" $aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fault "[llength $macros] macros, against 10"
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" && !$own_floorplan} {
        fault "$name is turned [$inst getOrient], so its pins do not face south"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] - 2 * $halo < [$near xMax] && [$near xMin] < [$box xMax] + 2 * $halo &&
            [$box yMin] - 2 * $halo < [$near yMax] && [$near yMin] < [$box yMax] + 2 * $halo} {
            fault "$name and [$other getName] are closer than two halos"
        }
    }
    if {$own_floorplan} continue
    set master [[$inst getMaster] getName]
    if {$master eq $buffer_master} {
        set master buffer
    }
    switch $master {
        buffer {
            regexp {u_slice\\?\[(\d+)\\?\]} $name -> port
            set column [expr {[$core dx] / 8.0}]
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
            set pair [expr {($port - 1) / 2}]
            if {abs($centre - $column * (2 * $pair + 1)) > $dbu} {
                fault "$name is not centred over ports [expr {2 * $pair + 1}] and [expr {2 * $pair + 2}]"
            }
            set lower [expr {[$box yMin] < [$core yMin] + ($south_band + 2 * $macro_halo + 5.0) * $dbu}]
            if {$lower != $port % 2} {
                fault "$name is in the wrong half of its strip"
            }
        }
        default {
            if {[$core yMax] - [$box yMax] > $row_height * $dbu} {
                fault "$name is not against the north edge"
            }
        }
    }
}

# KEEP-OUTS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            fault "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}

# PINS
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fault "no port $name"
        return {}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set column [expr {[$core dx] / 8.0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $name] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2.0 / [$die dy]}]
    if {[regexp {^(rx|link|ds)(\d)_} $name -> kind port]} {
        set west [expr {[$core xMin] + $column * ($port - 1)}]
        if {$y0 != [$die yMin] || $x0 < $west || $x1 > $west + $column} {
            fault "$name is not on the south edge within the column of port $port"
        }
    } elseif {[regexp {^(s_axi_|tc_)} $name]} {
        if {$x0 != [$die xMin] || $middle < 0.5} {
            fault "$name is not in the upper half of the west edge"
        }
    } elseif {[regexp {^(clk_|scan_clk)} $name]} {
        if {$x0 != [$die xMin] || $middle < 0.4 || $middle > 0.6} {
            fault "$name is not in the middle of the west edge"
        }
    } elseif {[regexp {^(rst_|scan_|test_mode)} $name]} {
        if {$x0 != [$die xMin] || $middle > 0.5} {
            fault "$name is not in the lower half of the west edge"
        }
    } else {
        fault "$name belongs to no pin group"
    }
}

# LAYERS
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
if {[[$tech findLayer $lowest] getRoutingLevel] < [[$tech findLayer Metal1] getRoutingLevel] ||
    [[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    fault "signals route on $signal_layers, outside Metal1 to Metal5"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fault "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}

# SCAN
# Placement buffers scan_en, so each enable is traced back through buffers and inverter pairs.
proc enable_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inverted || $net eq "NULL"} {
        return NULL
    }
    return $net
}

# Spare cells are left out and checked on their own: every input on a tie cell, so a spare
# flop's scan enable and scan data are tied, and every output open but a tie cell's, which
# drives spare inputs alone.
proc is_spare {inst} {
    expr {[info exists ::spare_prefix] && [string match $::spare_prefix* [$inst getName]]}
}

proc spare_fault {text} {
    fault $text
    incr ::spare_faults
}

proc check_spare {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ||
                [llength [$net getBTerms]]} {
                spare_fault "spare $name/$pin is not tied"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && (!$tie || ![is_spare [$load getInst]])} {
                    spare_fault "spare $name/$pin drives [string map {\\ {}} [[$load getInst] getName]]"
                }
            }
            if {[llength [$net getBTerms]]} {
                spare_fault "spare $name/$pin drives a port"
            }
        }
    }
}

# A spare that an ECO put to use is named in its list (SPARES_USED, lines of instance, pin and
# net). It must be no flop; its wiring is the spare check's.
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        if {[catch {llength $line} fields] || $fields != 3} {
            error "spare list $::env(SPARES_USED): cannot read '$line'"
        }
        dict set used_spares [lindex $line 0] 1
    }
    close $file
}

set scan_flops 0
set plain_flops {}
set spare_count 0
set spare_faults 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst] && [dict exists $used_spares [$inst getName]]} {
        if {[$inst findITerm CLK] ne "NULL"} {
            spare_fault "used spare [$inst getName] is a flop"
        }
        incr spare_count
    } elseif {[is_spare $inst]} {
        check_spare $inst
        incr spare_count
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan_flops
        set enable [enable_source [[$inst findITerm SCE] getNet]]
        if {$enable eq "NULL" || [$enable getName] ne "scan_en"} {
            fault "[$inst getName] is a scan flop whose enable is not scan_en"
        }
    } elseif {[dict exists $scan_twins $master]} {
        set exempt 0
        foreach pattern $scan_exempt {
            if {[string match $pattern [$inst getName]]} {
                set exempt 1
            }
        }
        if {!$exempt} {
            lappend plain_flops [$inst getName]
        }
    }
}
if {[llength $plain_flops]} {
    fault "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}
set chain_limit [expr {16 * 400}]
if {$scan_flops > $chain_limit} {
    fault "$scan_flops scan flops do not fit 16 chains of 400"
}

# CHAINS
# On a stitched layout each chain is traced from its scan_in port to its scan_out port, through
# the buffers and inverter pairs that repair may have added, and must list the same flops in the
# same order as the chain file.
proc chain_loads {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [string map {\\ {}} [$inst getName]] $inverted
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                set parity [expr {$kind eq "inv" ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] $parity
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found port:[$bterm getName] $inverted
            }
        }
    }
    return $found
}

if {[info exists ::env(CHECK_CHAINS)]} {
    set expected {}
    set file [open $::env(CHECK_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 4 || [string match #* $line] || [lindex $line 0] eq "-"} continue
        lassign $line chain position domain name
        dict lappend expected $chain [list $position [string map {\\ {}} $name]]
        if {[info exists spare_prefix] && [string match $spare_prefix* $name]} {
            spare_fault "spare $name is in scan chain $chain"
        }
    }
    close $file
    dict for {chain flops} $expected {
        dict set expected $chain [lmap flop [lsort -integer -index 0 $flops] { lindex $flop 1 }]
    }
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fault "scan_in\[$chain\] is not connected"
            continue
        }
        set traced {}
        set loads [chain_loads [$bterm getNet]]
        while {1} {
            set flops {}
            set last 0
            foreach {name inverted} $loads {
                if {$name eq "port:scan_out\[$chain\]"} {
                    set last 1
                } elseif {[string match port:* $name]} {
                    continue
                } else {
                    lappend flops $name
                }
                if {$inverted} {
                    fault "chain $chain is inverted on its way to $name"
                }
            }
            if {$last || [llength $flops] != 1} {
                if {!$last || [llength $flops]} {
                    fault "chain $chain forks or breaks after [llength $traced] flops (next: $loads)"
                }
                break
            }
            set flop [lindex $flops 0]
            if {$flop in $traced} {
                fault "chain $chain loops at $flop"
                break
            }
            lappend traced $flop
            set loads [chain_loads [[[$block findInst [string map {[ \\[ ] \\]} $flop]] findITerm Q] getNet]]
        }
        if {[llength $traced] > $scan_chain_limit} {
            fault "chain $chain holds [llength $traced] flops, more than $scan_chain_limit"
        }
        if {![dict exists $expected $chain] || [dict get $expected $chain] ne $traced} {
            fault "chain $chain as routed differs from the chain file"
        }
        lappend lengths [llength $traced]
    }
    puts "chains as routed: [join $lengths { }] flops"
}

# ROUTED LAYERS
set routed_shapes {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        dict incr routed_shapes [[$shape getTechLayer] getName]
        if {$level < [[$tech findLayer $lowest] getRoutingLevel] || $level > [[$tech findLayer $highest] getRoutingLevel]} {
            fault "[$net getName] has a wire on [[$shape getTechLayer] getName], outside $signal_layers"
            break
        }
    }
}
if {[dict size $routed_shapes]} {
    puts "signal wire shapes: $routed_shapes"
}

if {[info exists spare_prefix]} {
    puts [format "spare cells: %d, off the scan chains with inputs tied and outputs open: %s" $spare_count \
        [expr {$spare_faults ? "no" : "yes"}]]
    if {!$spare_count} {
        fault "no spare cells"
    }
}
puts [format "utilization %.1f%%%s, core %.1f x %.1f um, %d macros, %d scan flops in up to 16 chains of %d" \
    $utilization [expr {$judge_utilization ? "" : " (judged at the floorplan, not here)"}] [microns [$core dx]] [microns [$core dy]] [llength $macros] $scan_flops [expr {($scan_flops + 15) / 16}]]
if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL $text"
    }
    error "[llength $faults] floorplan faults"
}
puts "floorplan check passed"
