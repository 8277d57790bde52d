source flow/settings.tcl

set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/final.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$flow_dir/unit_picture.png"}]
set picture_width 900

read_lefs
read_def $layout
set block [ord::get_db_block]

# UNITS
# The viewer's highlight groups have fixed colours, and each key colour names its group's.
# Group 0 is left out, because its green is the SRAMs' own fill.
set units {
    "slices"                     2 cyan        {^u_switch\.u_slice\[}
    "route unit, scheduler"      3 magenta     {^u_switch\.u_(route|scheduler)\.}
    "crossbar, arbiters"         4 red         {^u_switch\.u_crossbar\.}
    "transmitters"               1 yellow      {^g_port\[[0-9]+\]\.u_tx\.}
    "registers, AXI slave"       5 dark_green  {^u_(regs|axi)\.}
    "clock controllers (ringed)" 7 blue        {^u_occ_(sys|tx)\.}
}
set other_units {^u_[a-z_]+_reset_sync\.|^u_cfg_clock_mux\.}
set anonymous {^_[0-9]+_$}

proc unit_names {} {
    return [lmap {unit group colour pattern} $::units {set unit}]
}

set group_of [concat {*}[lmap {unit group colour pattern} $units {list $unit $group}]]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# NAMED INSTANCES
# Synthesis keeps the hierarchy only in register and macro names, so every other cell takes
# its unit from its neighbours below.
array set unit_of {}
set open_cells {}
set labelled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} {
        continue
    }
    set name [plain_name $inst]
    set unit ""
    foreach {candidate group colour pattern} $units {
        if {[regexp $pattern $name]} {
            set unit $candidate
            break
        }
    }
    if {$unit eq "" && [regexp $other_units $name]} {
        set unit other
    }
    if {$unit eq ""} {
        lappend open_cells $inst
    } else {
        set unit_of([$inst getId]) $unit
        lappend labelled $inst
    }
}

# CONNECTIVITY
# Drivers and sinks of each signal net. Nets of more than 64 pins are passed over, because a
# reset, scan enable or test mode net reaches every unit and says nothing about any of them.
proc net_ends {net} {
    set id [$net getId]
    if {![info exists ::net_cache($id)]} {
        set drivers {}
        set sinks {}
        if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 64} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[$iterm getInst] getId]
                } elseif {[$iterm isInputSignal]} {
                    lappend sinks [[$iterm getInst] getId]
                }
            }
        }
        set ::net_cache($id) [list $drivers $sinks]
    }
    return $::net_cache($id)
}

# Cells across the fanout or fanin nets
proc neighbours {id direction} {
    if {[info exists ::neighbour_cache($id,$direction)]} {
        return $::neighbour_cache($id,$direction)
    }
    set found {}
    foreach iterm [$::inst_of($id) getITerms] {
        if {$direction eq "fanout" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [net_ends $net] drivers sinks
        lappend found {*}[expr {$direction eq "fanout" ? $sinks : $drivers}]
    }
    set ::neighbour_cache($id,$direction) $found
    return $found
}

proc majority {ids} {
    array set votes {}
    foreach id $ids {
        if {[info exists ::unit_of($id)]} {
            incr votes($::unit_of($id))
        }
    }
    set best ""
    set best_count 0
    foreach unit [concat [unit_names] other] {
        if {[info exists votes($unit)] && $votes($unit) > $best_count} {
            set best $unit
            set best_count $votes($unit)
        }
    }
    return $best
}

# A cell takes the unit that most of its labelled neighbours hold, one logic level a round,
# so a cone of logic goes with the registers it feeds. The sweep from the drivers then catches
# the cells that feed only ports.
proc spread {seeds direction} {
    set back [expr {$direction eq "fanout" ? "fanin" : "fanout"}]
    set frontier $seeds
    set rounds 0
    while {[llength $frontier] > 0} {
        set candidates {}
        foreach id $frontier {
            foreach other [neighbours $id $back] {
                if {[info exists ::open($other)] && ![info exists ::unit_of($other)]} {
                    dict set candidates $other 1
                }
            }
        }
        set settled {}
        foreach id [dict keys $candidates] {
            set unit [majority [neighbours $id $direction]]
            if {$unit ne ""} {
                lappend settled $id $unit
            }
        }
        set frontier {}
        foreach {id unit} $settled {
            set ::unit_of($id) $unit
            lappend frontier $id
        }
        incr rounds
    }
    return $rounds
}

# SPREAD
array set inst_of {}
array set open {}
foreach inst [concat $labelled $open_cells] {
    set inst_of([$inst getId]) $inst
}
foreach inst $open_cells {
    set open([$inst getId]) 1
}
set labelled_ids [lmap inst $labelled {$inst getId}]
set open_ids [lmap inst $open_cells {$inst getId}]
puts "unit picture: [llength $labelled] named cells, [llength $open_cells] without a unit"
puts "unit picture: [spread $labelled_ids fanout] rounds through the fanout"
puts "unit picture: [spread [concat $labelled_ids $open_ids] fanin] rounds through the fanin"

# HIGHLIGHTS
# Only synthesized cells and the SRAMs are coloured. Repair buffers and clock tree cells pass a
# unit on to their drivers but stay grey.
array set named_count {}
array set logic_count {}
foreach inst $labelled {
    set id [$inst getId]
    set unit $unit_of($id)
    incr named_count($unit)
    if {$unit ne "other"} {
        gui::highlight_inst [$inst getName] [dict get $group_of $unit]
    }
}
foreach inst $open_cells {
    set id [$inst getId]
    if {[info exists spare_prefix] && [string match $spare_prefix* [plain_name $inst]]} {
        incr logic_count(spare)
        continue
    }
    if {![regexp $anonymous [plain_name $inst]]} {
        incr logic_count(repair)
        continue
    }
    set unit [expr {[info exists unit_of($id)] ? $unit_of($id) : "other"}]
    incr logic_count($unit)
    if {$unit ne "other"} {
        gui::highlight_inst [$inst getName] [dict get $group_of $unit]
    }
}

foreach unit [unit_names] {
    if {![info exists named_count($unit)]} {
        error "no instance of the $unit in $layout"
    }
}
foreach unit [concat [unit_names] other repair spare] {
    puts [format "unit picture: %-27s %6d named %6d by connectivity" $unit \
        [expr {[info exists named_count($unit)] ? $named_count($unit) : 0}] \
        [expr {[info exists logic_count($unit)] ? $logic_count($unit) : 0}]]
}

# KEY
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set microns_per_pixel [expr {($die_right - $die_left) / $picture_width}]
set key_height [expr {80 * $microns_per_pixel}]
set text_size 12

# Port numbers under their pins
for {set port 1} {$port <= 8} {incr port} {
    set sum 0.0
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[string match "rx${port}_*" [$bterm getName]] || [string match "ds${port}_*" [$bterm getName]]} {
            set box [$bterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr pins
        }
    }
    if {$pins == 0} {
        error "no pins of port $port"
    }
    add_label -position [list [expr {$sum / $pins}] [expr {$die_bottom - 2 * $microns_per_pixel}]] \
        -anchor "top center" -color white -size $text_size "port $port"
}

# Entries in three columns
set column_width [expr {($die_right - $die_left) / 3}]
set entries [concat [lmap {unit group colour pattern} $units {list $unit $colour}] \
    {{"repair buffers, clock tree" gray}}]
set index 0
foreach entry $entries {
    lassign $entry unit colour
    set x [expr {$die_left + 8 * $microns_per_pixel + ($index % 3) * $column_width}]
    set y [expr {$die_bottom - (28 + 17 * ($index / 3)) * $microns_per_pixel}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size $text_size "\u25a0"
    add_label -position [list [expr {$x + 18 * $microns_per_pixel}] $y] -anchor "left center" -color white \
        -size $text_size $unit
    incr index
}

# The controllers have too few cells to see, so a ring marks each clock gate.
foreach controller {u_occ_sys u_occ_tx} {
    set gate [$block findInst $controller.u_clock_gate.u_cell]
    if {$gate eq "NULL"} {
        error "no clock gate in $controller"
    }
    set box [$gate getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 20 "\u25ef"
}

# A cross marks each group of spare cells at its flop.
if {[info exists spare_prefix]} {
    set groups 0
    foreach inst [$block getInsts] {
        if {![string match $spare_prefix* [plain_name $inst]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 16 "\u271a"
        incr groups
    }
    if {$groups == 0} {
        error "no spare flops in $layout"
    }
    set x [expr {$die_left + 8 * $microns_per_pixel + ($index % 3) * $column_width}]
    set y [expr {$die_bottom - (28 + 17 * ($index / 3)) * $microns_per_pixel}]
    add_label -position [list $x $y] -anchor "left center" -color white -size $text_size "\u271a"
    add_label -position [list [expr {$x + 18 * $microns_per_pixel}] $y] -anchor "left center" -color white \
        -size $text_size "spare cell groups ($groups)"
}

# PICTURE
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan Nets/Analog
    Misc/Instances/Names Misc/Instances/Pins Blockages/Placement
    {Instances/Physical/Fill cell} Instances/Physical/Antenna}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
# With the GUI running, save_image writes nothing unless it is given an area.
file delete -force $picture
save_image -area [list $die_left [expr {$die_bottom - $key_height}] $die_right $die_top] -width $picture_width \
    {*}$options $picture
if {![file exists $picture]} {
    error "no picture written to $picture"
}
