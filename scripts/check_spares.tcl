source flow/settings.tcl
if {![info exists spare_group] || ![info exists revision_value]} {
    error "the settings plan no spare or revision cells (FLOW_GRADE names a release without them)"
}
set spare_procs_only 1
source flow/spares.tcl

set layout [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$flow_dir/final.odb"}]
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set revision_reach 20.0                ;# um from u_tie to the nearest cell that it drives
set cone_depth 12                      ;# gates from u_tie to the register it reaches
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc gap {a b} {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set dx [expr {max(0, [$boxb xMin] - [$boxa xMax], [$boxa xMin] - [$boxb xMax])}]
    set dy [expr {max(0, [$boxb yMin] - [$boxa yMax], [$boxa yMin] - [$boxb yMax])}]
    list $dx $dy
}

# PLAN
# The spare stage records each unit's cells and groups in the layout. The groups must follow
# from those counts by the settings' rule, and still lie within one group of the share that
# this layout's own count of the unit's cells gives.
set plan_property [odb::dbStringProperty_find $block spare_plan]
set recorded {}
if {$plan_property eq "NULL"} {
    fault "the layout carries no spare plan"
} else {
    foreach {unit count groups} [$plan_property getValue] {
        dict set recorded $unit [list $count $groups]
    }
}
set expected {}
if {[dict size $recorded]} {
    set expected [spare_split [dict map {unit entry} $recorded { lindex $entry 0 }] $spare_group_count]
}
set cells [unit_cells]
set total [expr {max(1, [tcl::mathop::+ {*}[lmap {unit insts} $cells { llength $insts }]])}]
set units [lsort -dictionary [lsort -unique [concat [dict keys $recorded] [dict keys $cells]]]]
set design_units {route scheduler crossbar regs axi}
for {set port 0} {$port < 8} {incr port} {
    lappend design_units tx$port slice[expr {$port + 1}]
}
foreach unit $design_units {
    if {$unit ni $units} {
        fault "unit $unit is missing from the plan and the layout"
    }
}
foreach unit $units {
    if {![dict exists $recorded $unit]} {
        fault "unit $unit has cells but no spare groups in the plan"
        continue
    }
    if {![dict exists $cells $unit]} {
        fault "unit $unit of the plan has no cells in the layout"
        continue
    }
    lassign [dict get $recorded $unit] count groups
    if {$groups != [dict get $expected $unit]} {
        fault "unit $unit has $groups groups in the recorded plan, against [dict get $expected $unit] by the settings"
    }
    set share [expr {double($spare_group_count) * [llength [dict get $cells $unit]] / $total}]
    if {abs($groups - $share) >= 1.0 && !($groups == 1 && $share < 1.0)} {
        fault [format "unit %s has %d groups, against a share of %.2f of this layout's cells" $unit $groups $share]
    }
}

# SPARES BY GROUP
set group_masters {}
foreach {master count} $spare_group {
    dict set group_masters $master $count
}
set found {}
set group_of {}
set spares {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp "^[string map {. \\.} $spare_prefix](\[a-z\]+\\d*)_(\\d+)_(.+)_(\\d+)\$" $name -> unit group kind copy] ||
        "sg13g2_$kind" ne $master} {
        fault "spare $name is no cell of a planned group (master $master)"
        continue
    }
    dict update found $unit groups {
        dict lappend groups $group $inst
    }
    dict set group_of $inst $spare_prefix${unit}_$group
    lappend spares $inst
}

set kinds {}
foreach unit $units {
    set groups [expr {[dict exists $recorded $unit] ? [lindex [dict get $recorded $unit] 1] : 0}]
    set present [expr {[dict exists $found $unit] ? [dict get $found $unit] : {}}]
    dict for {group insts} $present {
        if {$group >= $groups} {
            fault "unit $unit has spare group $group beyond its $groups planned"
        }
    }
    for {set group 0} {$group < $groups} {incr group} {
        set tally {}
        if {[dict exists $present $group]} {
            foreach inst [dict get $present $group] {
                dict incr tally [[$inst getMaster] getName]
            }
        }
        dict for {master count} $group_masters {
            set have [expr {[dict exists $tally $master] ? [dict get $tally $master] : 0}]
            dict incr kinds $master $have
            if {$have != $count} {
                fault "spare group ${unit}_$group has $have $master, against $count"
            }
        }
        dict for {master count} $tally {
            if {![dict exists $group_masters $master]} {
                fault "spare group ${unit}_$group has $count $master, which the plan lacks"
            }
        }
    }
}

# USED SPARES
# A metal-only ECO lists the spares that it wired in (SPARES_USED), one line per signal pin of
# each: instance, pin and net as the database names them, with # starting a comment. Every signal
# pin of a listed spare must be on its listed net, and no listed net may be a spare tie net. An
# input must have a driver, and an output must drive its net alone and reach a load or a port.
proc spare_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_spare [$iterm getInst]] && [is_tie [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set used {}
if {$used_file ne ""} {
    if {![file isfile $used_file] || ![file readable $used_file]} {
        fault "spare list $used_file cannot be read"
    } else {
        set channel [open $used_file]
        set lines [split [read $channel] \n]
        close $channel
        set number 0
        foreach line $lines {
            incr number
            if {[regexp {^\s*(#.*)?$} $line]} continue
            if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name pin net_name]} {
                fault "spare list line $number is not instance, pin and net: $line"
                continue
            }
            if {[dict exists $used $name $pin]} {
                fault "spare list line $number names $name $pin again"
                continue
            }
            dict set used $name $pin $net_name
        }
    }
}

set used_insts {}
set used_rows {}
dict for {name pins} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "used spare $name is not in the layout"
        continue
    }
    if {$inst ni $spares} {
        fault "used spare $name is no spare cell"
        continue
    }
    dict set used_insts $inst 1
    set connections {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set here [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
        lappend connections $pin=$here
        if {![dict exists $pins $pin]} {
            fault "used spare $name/$pin is on $here, but the list lacks the pin"
            continue
        }
        set listed [dict get $pins $pin]
        dict unset pins $pin
        if {$here ne $listed} {
            fault "used spare $name/$pin is on $here, listed on $listed"
            continue
        }
        if {[spare_tie_net $net]} {
            fault "used spare $name/$pin is listed on spare tie net $listed"
            continue
        }
        set drivers [lmap other [$net getITerms] { if {[$other isOutputSignal] && $other ne $iterm} { set other } else continue }]
        set loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]
        if {[$iterm isInputSignal] && ![llength $drivers] && ![llength [$net getBTerms]]} {
            fault "used spare $name/$pin is on $listed, which nothing drives"
        }
        if {[$iterm isOutputSignal] && [llength $drivers]} {
            fault "used spare $name/$pin shares $listed with [plain_name [[[lindex $drivers 0] getInst] getName]]"
        }
        if {[$iterm isOutputSignal] && ![llength $loads] && ![llength [$net getBTerms]]} {
            fault "used spare $name/$pin drives $listed, which reaches no load or port"
        }
    }
    dict for {pin listed} $pins {
        fault "spare list names $name/$pin on $listed, which is no signal pin of [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    lappend used_rows [list $name [string map {sg13g2_ {}} [[$inst getMaster] getName]] \
        [string range [dict get $group_of $inst] [string length $spare_prefix] end] \
        [microns [$box xMin]] [microns [$box yMin]] $connections]
}

# WIRING
# Every input of an unused spare hangs on a tie cell of its own group and no port, within the
# tie fanout. Every output is open but a tie cell's, which drives its group's inputs alone. A
# flop's clock is then on no tree, and its scan enable and scan data on no chain, with Q driving
# nothing. Combinational spares, used ones too, and tie nets keep dont_touch; flops must not
# have it.
foreach inst $spares {
    set name [plain_name [$inst getName]]
    set group_prefix [dict get $group_of $inst]
    set tie [is_tie $inst]
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {![$inst isPlaced]} {
        fault "spare $name is not placed"
    }
    if {$flop && [$inst isDoNotTouch]} {
        fault "spare flop $name has dont_touch, which stops the tree builder"
    }
    if {!$flop && ![$inst isDoNotTouch]} {
        fault "spare $name lacks dont_touch"
    }
    if {[dict exists $used_insts $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL"} {
                fault "spare $name/$pin is floating"
            } elseif {![is_tie [$driver getInst]] || ![string match ${group_prefix}_* [plain_name [[$driver getInst] getName]]]} {
                fault "spare $name/$pin is driven by [plain_name [[$driver getInst] getName]], not a tie cell of its group"
            } elseif {[llength [$net getBTerms]]} {
                fault "spare $name/$pin shares its tie net with a port"
            }
            if {$pin eq "CLK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                fault "spare $name/CLK is on clock net [$net getName]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                incr loads
                if {!$tie || ![string match ${group_prefix}_* [plain_name [[$load getInst] getName]]]} {
                    fault "spare $name/$pin drives [plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                fault "spare $name/$pin drives a port"
            }
            if {$tie && $loads > $tie_fanout} {
                fault "spare $name drives $loads pins, over $tie_fanout"
            }
            if {$tie && $loads && ![$net isDoNotTouch]} {
                fault "spare tie net [$net getName] lacks dont_touch"
            }
        }
    }
}

# PLACES
# A group stands inside the box of its unit's cells.
set places {}
dict for {unit groups} $found {
    if {![dict exists $cells $unit]} continue
    set xs {}
    set ys {}
    foreach inst [dict get $cells $unit] {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    dict for {group insts} $groups {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
        }
        lassign $region x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            fault [format "spare group %s_%s at (%.1f, %.1f) lies outside its unit's cells" $unit $group [microns $x] [microns $y]]
        }
        lappend places [list $unit $group [microns $x] [microns $y] [llength $insts]]
    }
}

# REVISION CELLS
# Eight bits, each placed as a u_tie of the bit's value in revision_value and a u_other of the
# other polarity. A metal-only ECO changes a bit by moving its read wires to the other cell, so
# each pair is judged by the cell that drives: exactly one of the two drives logic, its polarity
# is the bit's value in the described revision (REVISION_VALUE, revision_value by default), and
# the other is open. The driver and its net keep dont_touch, and the driver reaches a register
# within cone_depth gates and stands within revision_reach of the nearest cell that it drives.
# u_other touches u_tie or lies within one site of it.
proc cone_register {net depth} {
    set seen {}
    set nets [list $net]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                    return $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return NULL
}

set revision {}
foreach inst [$block getInsts] {
    set role [revision_role [$inst getName]]
    if {[llength $role]} {
        dict set revision {*}$role $inst
    }
}
set described $revision_value
if {[info exists ::env(REVISION_VALUE)] && $::env(REVISION_VALUE) ne ""} {
    set described $::env(REVISION_VALUE)
}
if {![regexp {^(0[xX])?([0-9a-fA-F]{1,2})$} $described -> prefix digits]} {
    error "revision $described is no byte in hex"
}
set described [format 0x%02x [scan $digits %x]]
set base [format 0x%02x $revision_value]

set revision_rows {}
for {set bit 0} {$bit < 8} {incr bit} {
    set value [expr {($revision_value >> $bit) & 1}]
    set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set other_master [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    if {![dict exists $revision $bit tie] || ![dict exists $revision $bit other]} {
        fault "revision bit $bit lacks u_tie or u_other"
        continue
    }
    set tie [dict get $revision $bit tie]
    set other [dict get $revision $bit other]
    foreach {inst master} [list $tie $tie_master $other $other_master] {
        if {[[$inst getMaster] getName] ne $master} {
            fault "revision cell [plain_name [$inst getName]] is [[$inst getMaster] getName], against $master for revision $base"
        }
        if {![$inst isPlaced]} {
            fault "revision cell [plain_name [$inst getName]] is not placed"
        }
        if {![$inst isDoNotTouch]} {
            fault "revision cell [plain_name [$inst getName]] lacks dont_touch"
        }
    }

    # Driver of the read logic
    set driving {}
    foreach {role inst} [list u_tie $tie u_other $other] {
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend driving $role $inst
        }
    }
    set role -
    set net NULL
    set loads {}
    set register NULL
    set reach ""
    if {[llength $driving] == 0} {
        fault "revision bit $bit: neither u_tie nor u_other drives read logic"
    } elseif {[llength $driving] > 2} {
        fault "revision bit $bit: u_tie drives [[output_net $tie] getName] and u_other drives [[output_net $other] getName]"
    } else {
        lassign $driving role driver
        set net [output_net $driver]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        set wanted [expr {($described >> $bit) & 1}]
        if {[[$driver getMaster] getName] ne [expr {$wanted ? "sg13g2_tiehi" : "sg13g2_tielo"}]} {
            fault "revision bit $bit: $role ([string map {sg13g2_ {}} [[$driver getMaster] getName]]) drives the read logic, but bit $bit of revision $described is $wanted"
        }
        if {![$net isDoNotTouch]} {
            fault "revision bit $bit: $role's net [$net getName] lacks dont_touch"
        }
    }
    if {$net ne "NULL" && (![llength $loads] || [llength [$net getBTerms]])} {
        fault "revision bit $bit: $role drives no read logic"
    } elseif {$net ne "NULL"} {
        set register [cone_register $net $cone_depth]
        if {$register eq "NULL"} {
            fault "revision bit $bit: $role reaches no register within $cone_depth gates"
        }
        set reach [tcl::mathfunc::min {*}[lmap load $loads { microns [tcl::mathop::+ {*}[gap $driver $load]] }]]
        if {$reach > $revision_reach} {
            fault [format "revision bit %d: %s stands %.1f um from the logic it drives" $bit $role $reach]
        }
        foreach load $loads {
            if {[is_spare $load] || [is_tie $load]} {
                fault "revision bit $bit: $role drives [plain_name [$load getName]]"
            }
        }
    }
    lassign [gap $tie $other] dx dy
    if {$dy > 0 || $dx > $site} {
        fault [format "revision bit %d: u_other lies %.2f um across and %.2f um up from u_tie" $bit [microns $dx] [microns $dy]]
    }
    set box [$tie getBBox]
    lappend revision_rows [list $bit [string map {sg13g2_ {}} [[$tie getMaster] getName]] \
        [string map {sg13g2_ {}} [[$other getMaster] getName]] [microns [$box xMin]] [microns [$box yMin]] \
        [microns $dx] $role [llength $loads] $reach [expr {$register eq "NULL" ? "-" : [plain_name [$register getName]]}]]
}

# TABLES
puts "spare cells of $layout"
puts [format "%-18s %8s %8s" kind planned found]
foreach {master count} $spare_group {
    puts [format "%-18s %8d %8d" $master [expr {$count * $spare_group_count}] [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : 0}]]
}
puts ""
puts [format "%-10s %14s %13s %7s %8s %6s" unit "cells (plan)" "cells (here)" share groups found]
foreach unit $units {
    lassign [expr {[dict exists $recorded $unit] ? [dict get $recorded $unit] : {0 0}}] count groups
    set here [expr {[dict exists $cells $unit] ? [llength [dict get $cells $unit]] : 0}]
    puts [format "%-10s %14d %13d %7.2f %8d %6d" $unit $count $here [expr {double($spare_group_count) * $here / $total}] \
        $groups [expr {[dict exists $found $unit] ? [dict size [dict get $found $unit]] : 0}]]
}
puts ""
puts [format "%-10s %5s %9s %9s %6s" unit group "x (um)" "y (um)" cells]
foreach row [lsort -dictionary -index 0 [lsort -integer -index 1 $places]] {
    puts [format "%-10s %5d %9.1f %9.1f %6d" {*}$row]
}
puts ""
if {[llength $used_rows] || $used_file ne ""} {
    puts "used spares of $used_file"
    puts [format "%-32s %-10s %-11s %9s %9s  %s" instance kind group "x (um)" "y (um)" "pins and nets"]
    foreach row [lsort -dictionary -index 0 $used_rows] {
        lassign $row name kind group x y connections
        puts [format "%-32s %-10s %-11s %9.1f %9.1f  %s" $name $kind $group $x $y [join $connections " "]]
    }
    if {![llength $used_rows]} {
        puts "none"
    }
    puts ""
}
puts "revision cells placed for revision $base, read as revision $described"
puts [format "%-3s %-6s %-6s %9s %9s %8s %-7s %5s %9s  %s" bit u_tie u_other "x (um)" "y (um)" "gap (um)" driver loads "reach" "register reached"]
foreach row $revision_rows {
    lassign $row bit tie other x y dx role loads reach register
    puts [format "%-3d %-6s %-6s %9.2f %9.2f %8.2f %-7s %5d %9s  %s" $bit $tie $other $x $y $dx $role $loads \
        [expr {$reach eq "" ? "-" : [format %.1f $reach]}] $register]
}
if {![llength $revision_rows]} {
    puts "no revision cells"
}
puts ""
if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL $text"
    }
    error "[llength $faults] spare and revision cell faults"
}
puts "spare cells: [llength $spares] in $spare_group_count groups ([dict size $used_insts] used), revision cells: 16 reading $described, every check passed"
