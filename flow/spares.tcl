# UNITS
# Synthesis keeps only the registers' and hand-placed cells' names. Gates join the unit that
# reaches them first through small signal nets, going out from the named cells. Clock, scan and
# reset pins are left out, since trees and chains cross the units. Only the netlist's own cells
# count, so that repair buffers, which pass a unit on, do not move the figures between stages.
proc plain_name {name} {
    string map {\\ {}} $name
}

proc unit_of_name {name} {
    set name [plain_name $name]
    if {[regexp {^g_port\[(\d+)\]\.u_tx\.} $name -> index]} {
        return tx$index
    }
    if {[regexp {^u_switch\.u_slice\[(\d+)\]\.} $name -> index]} {
        return slice$index
    }
    if {[regexp {^u_switch\.u_(route|scheduler|crossbar)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_(regs|axi)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}

proc is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

proc is_synthesized {inst} {
    expr {[regexp {^_\d+_$} [$inst getName]] || [unit_of_name [$inst getName]] ne ""}
}

# {unit {cells}} of the netlist's cells that belong to a unit
proc unit_cells {} {
    set skipped_pins {CLK SCD SCE RESET_B}
    set label {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst]} continue
        if {[regexp {^_\d+_$} [$inst getName]]} continue
        if {[string first . [$inst getName]] < 0} continue
        set unit [unit_of_name [$inst getName]]
        dict set label $inst [expr {$unit eq "" ? "-" : $unit}]
    }
    set frontier [dict keys $label]
    while {[llength $frontier]} {
        set votes {}
        foreach inst $frontier {
            set unit [dict get $label $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
                if {[[$iterm getMTerm] getName] in $skipped_pins} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $label $neighbour] || [[$other getMTerm] getName] in $skipped_pins} continue
                    if {[[$neighbour getMaster] isBlock] || [is_spare $neighbour]} continue
                    dict update votes $neighbour tally {
                        dict incr tally $unit
                    }
                }
            }
        }
        set frontier {}
        dict for {inst tally} $votes {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $tally]] 0]
            dict set label $inst $best
            lappend frontier $inst
        }
    }
    set cells {}
    dict for {inst unit} $label {
        if {$unit ne "-" && ![is_tie $inst] && [is_synthesized $inst]} {
            dict lappend cells $unit $inst
        }
    }
    return $cells
}

# PLAN
# Each unit gets one group at least, and the rest go by the largest remainders of the exact
# shares, ties to the first name.
proc spare_split {counts total} {
    set sum [tcl::mathop::+ {*}[dict values $counts]]
    set shares {}
    set groups {}
    foreach unit [lsort -dictionary [dict keys $counts]] {
        set share [expr {double($total) * [dict get $counts $unit] / $sum}]
        dict set shares $unit $share
        dict set groups $unit [expr {max(1, int($share))}]
    }
    while {[tcl::mathop::+ {*}[dict values $groups]] != $total} {
        set give [expr {[tcl::mathop::+ {*}[dict values $groups]] < $total}]
        set pick ""
        foreach unit [dict keys $groups] {
            set left [expr {[dict get $shares $unit] - [dict get $groups $unit]}]
            if {!$give && [dict get $groups $unit] == 1} continue
            if {$pick eq "" || ($give ? $left > $best : $left < $best)} {
                set pick $unit
                set best $left
            }
        }
        if {$pick eq ""} {
            error "[dict size $counts] units need more than $total spare groups"
        }
        dict incr groups $pick [expr {$give ? 1 : -1}]
    }
    return $groups
}

# REVISION CELLS
proc revision_role {name} {
    if {[regexp {u_revision.*g_bit\D*(\d+)\D*\.u_(tie|other)$} [plain_name $name] -> bit role]} {
        return [list $bit $role]
    }
    return {}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [output_iterm $inst]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# FIXED ONCE LEGAL
# Timing repair may place every cell again where tracks are full, and with no wire to hold them
# the spares then scatter (up to 800 um on the compact floorplan at the clock tree stage), as
# do the read gates away from the revision cells. The detailed placement stage fixes them where
# it legalized them.
proc fix_spares {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[is_spare $inst]} {
            $inst setPlacementStatus FIRM
            incr count
        } elseif {[lindex [revision_role [$inst getName]] 1] eq "tie" && [output_net $inst] ne "NULL"} {
            foreach iterm [[output_net $inst] getITerms] {
                if {[$iterm isInputSignal]} {
                    [$iterm getInst] setPlacementStatus FIRM
                    incr count
                }
            }
        }
    }
    puts "spare cells and revision read gates fixed: $count"
}

# A check reads the procs above and stops here.
set tie_fanout 8                       ;# the library's max_fanout
if {[info exists spare_procs_only]} return

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells at {x y} in the row there, on its sites, in its orientation
proc place_in_row {insts x y status} {
    set row [row_at $x $y]
    if {$row ne "NULL"} {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set y [$box yMin]
    }
    foreach inst $insts {
        if {$row ne "NULL"} {
            $inst setOrient [$row getOrient]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr x [[$inst getMaster] getWidth]
    }
}

# The detailed placer keeps every cell out of a region but its group's, so a spare group placed
# inside a region (a grade's transmitter columns) joins that region's group.
proc region_group {x y} {
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

# Points in count clusters of equal size, halved across the wider spread
proc clusters {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $points] * $first / double($count))}]
    concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [clusters [lrange $sorted $cut end] [expr {$count - $first}]]
}

# The point nearest the centre of the others
proc middle_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set best {}
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $point]
        }
    }
    lindex $best 1
}

# UNIT SHARES
set cells [unit_cells]
set counts [dict map {unit insts} $cells { llength $insts }]
set shares [spare_split $counts $spare_group_count]
set plan {}
foreach unit [lsort -dictionary [dict keys $shares]] {
    lappend plan $unit [dict get $counts $unit] [dict get $shares $unit]
}
odb::dbStringProperty_create $block spare_plan $plan

set group_area 0.0
set group_width 0
foreach {name count} $spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name is not in the library"
    }
    set group_area [expr {$group_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr group_width [expr {$count * [$master getWidth]}]
}

# GROUPS
# Each group is laid out in two rows at the cell nearest the middle of its share of the unit's
# cells, and the detailed placer legalizes it. Flop inputs are tied low, which holds the flop in
# reset with its clock and scan enable low. Every other cell takes the polarity with more room
# left, and no tie cell drives more than tie_fanout pins. The flops get no dont_touch, because
# the tree builder stops on one (ODB-0370); nothing times them, so no repair touches them.
set made 0
foreach {unit count groups} $plan {
    set points [lmap inst [dict get $cells $unit] { centre $inst }]
    set index 0
    foreach cluster [clusters $points $groups] {
        lassign [middle_point $cluster] x y
        set prefix $spare_prefix${unit}_$index
        set insts {}
        set ties {hi {} lo {}}
        set loads {hi {} lo {}}
        foreach {name number} $spare_group {
            for {set copy 0} {$copy < $number} {incr copy} {
                set kind [string map {sg13g2_ {}} $name]
                set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$copy]
                lappend insts $inst
                if {[string match *tiehi $name]} {
                    dict lappend ties hi $inst
                } elseif {[string match *tielo $name]} {
                    dict lappend ties lo $inst
                }
            }
        }
        set room [dict map {polarity list} $ties { expr {$tie_fanout * [llength $list]} }]
        set flops [lmap inst $insts { if {[$inst findITerm CLK] ne "NULL"} { set inst } else continue }]
        set others [lmap inst $insts { if {[$inst findITerm CLK] eq "NULL"} { set inst } else continue }]
        foreach inst [concat $flops $others] {
            set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {![llength $inputs]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                set polarity lo
            } else {
                set polarity [expr {[dict get $room hi] > [dict get $room lo] ? "hi" : "lo"}]
            }
            if {[dict get $room $polarity] < [llength $inputs]} {
                error "spare group $prefix has too few tie cells for its inputs"
            }
            dict lappend loads $polarity {*}$inputs
            dict incr room $polarity [expr {-[llength $inputs]}]
        }
        foreach polarity {hi lo} {
            set pins [dict get $loads $polarity]
            # A net named like its tie cell reads in parasitics as that cell's pins.
            foreach tie [dict get $ties $polarity] {
                set net [odb::dbNet_create $block [$tie getName]_out]
                [output_iterm $tie] connect $net
                foreach iterm [lrange $pins 0 [expr {$tie_fanout - 1}]] {
                    $iterm connect $net
                }
                set pins [lrange $pins $tie_fanout end]
                $net setDoNotTouch 1
            }
        }
        foreach inst $others {
            $inst setDoNotTouch 1
        }

        # Two rows, widest cells first, each into the shorter row
        set rows {{} {}}
        set widths {0 0}
        foreach inst [lsort -command {apply {{a b} {
            expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
            set shorter [expr {[lindex $widths 1] < [lindex $widths 0]}]
            lset rows $shorter [concat [lindex $rows $shorter] [list $inst]]
            lset widths $shorter [expr {[lindex $widths $shorter] + [[$inst getMaster] getWidth]}]
        }
        set cell_height [[[lindex $insts 0] getMaster] getHeight]
        set x [expr {min(max($x - $group_width / 4, [$core xMin]), [$core xMax] - $group_width / 2)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $cell_height)}]
        place_in_row [lindex $rows 0] $x $y PLACED
        place_in_row [lindex $rows 1] $x [expr {$y + $cell_height}] PLACED
        set region_group [region_group $x $y]
        if {$region_group ne "NULL"} {
            foreach inst $insts {
                $region_group addInst $inst
            }
        }
        incr made
        incr index
    }
}
puts [format "spare cells: %d groups of %.1f um2, %.0f um2 in all, over %d units" \
    $made $group_area [expr {$made * $group_area}] [expr {[llength $plan] / 3}]]
foreach {unit count groups} $plan {
    puts [format "  %-10s %6d cells %2d groups" $unit $count $groups]
}

# REVISION CELLS
# Each bit's u_tie stands beside the read logic that it drives, with u_other against its east
# side. Both are fixed on legal sites, so that the detailed placer moves their neighbours and
# not them, and dont_touch keeps the tie fanout repair from splitting or moving u_tie's net.
set revision {}
foreach inst [$block getInsts] {
    set role [revision_role [$inst getName]]
    if {[llength $role]} {
        dict set revision {*}$role $inst
    }
}

set fixed {}
foreach inst [$block getInsts] {
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    if {$margin || [$inst getPlacementStatus] in {FIRM LOCKED}} {
        set box [$inst getBBox]
        lappend fixed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

proc clear_spot {x y width taken} {
    set row [row_at $x $y]
    if {$row eq "NULL"} {
        return {}
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set y [$box yMin]
    set top [expr {$y + [$box dy]}]
    if {$x + $width > [$box xMax]} {
        return {}
    }
    foreach other [concat $::fixed $taken] {
        lassign $other x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $top} {
            return {}
        }
    }
    list $x $y
}

if {![dict size $revision]} {
    puts "revision cells: none in the netlist"
}
set taken {}
foreach bit [lsort -integer [dict keys $revision]] {
    if {![dict exists $revision $bit tie] || ![dict exists $revision $bit other]} {
        puts "revision bit $bit lacks u_tie or u_other, left where placement put it"
        continue
    }
    set tie [dict get $revision $bit tie]
    set other [dict get $revision $bit other]
    set net [output_net $tie]
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    if {![llength $loads]} {
        puts "revision bit $bit: u_tie drives nothing, left where placement put it"
        continue
    }
    set target [lindex [middle_point [lmap inst $loads { concat [centre $inst] [list $inst] }]] 2]
    set box [$target getBBox]
    set width [expr {[[$tie getMaster] getWidth] + [[$other getMaster] getWidth]}]
    set cell_height [[$tie getMaster] getHeight]
    set spot {}
    foreach step {0 1 -1 2 -2 3 -3} {
        set y [expr {[$box yMin] + $step * $cell_height}]
        foreach x [list [$box xMax] [expr {[$box xMin] - $width}] [expr {[$box xMax] + $width}] \
            [expr {[$box xMin] - 2 * $width}]] {
            set spot [clear_spot $x $y $width $taken]
            if {[llength $spot]} break
        }
        if {[llength $spot]} break
    }
    if {![llength $spot]} {
        error "revision bit $bit: no free sites beside [$target getName]"
    }
    lassign $spot x y
    place_in_row [list $tie $other] $x $y FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $cell_height}]]
    $tie setDoNotTouch 1
    $other setDoNotTouch 1
    $net setDoNotTouch 1
    puts [format "revision bit %d: %s and %s at (%.2f, %.2f) beside %s" $bit [[$tie getMaster] getName] \
        [[$other getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [plain_name [$target getName]]]
}

global_connect
