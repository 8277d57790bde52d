source flow/settings.tcl
set picture $::env(PICTURE_PNG)
set picture_width 1600

read_lefs
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mark {inst color text} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    add_label -position [list $x $y] -anchor center -color $color -size 24 "\u25ef"
    add_label -position [list [expr {$x + 14}] $y] -anchor "left center" -color $color -size 12 $text
}

# USED SPARES
# From the ECO's list; a ring marks each, and its nets are drawn over the grey cells.
set file [open $::env(PICTURE_SPARES)]
set used {}
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign $line inst pin net
    dict set used $inst 1
}
close $file
if {![dict size $used]} {
    error "no used spare in $::env(PICTURE_SPARES)"
}
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "used spare $name is not in $::env(PICTURE_DEF)"
    }
    mark $inst yellow [string map {spare_ {}} $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            gui::highlight_net [$net getName] 1
        }
    }
}

# REVISION CELLS
# Each pair whose read net the ECO moved, at its new driver
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {g_bit\\?\[(\d+)\\?\]\.g_pair\.u_other$} [$inst getName] -> bit]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            mark $inst cyan "revision bit $bit"
            gui::highlight_net [$net getName] 2
            incr moved
        }
    }
}

# PICTURE
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan Nets/Analog
    Misc/Instances/Names Misc/Instances/Pins Blockages/Placement
    {Instances/Physical/Fill cell} Instances/Physical/Antenna}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
# With the GUI running, save_image writes nothing unless it is given an area.
file delete -force $picture
save_image -area $area -width $picture_width {*}$options $picture
if {![file exists $picture]} {
    error "no picture written to $picture"
}
puts "ECO picture: [dict size $used] used spares and $moved revision cells marked in $picture"
