source flow/settings.tcl
set picture $::env(PICTURE_PNG)
set picture_width 1600

read_lefs
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO CELLS AND THEIR NETS
# A ring marks each new cell, which is too small to see at this scale, and its nets are drawn
# over the grey cells.
set cells [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match eco1_cell_* [$inst getName]] ? $inst : [continue]}
}]]
if {![llength $cells]} {
    error "no ECO cell in $::env(PICTURE_DEF)"
}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color yellow -size 24 "\u25ef"
    add_label -position [list [expr {$x + 14}] $y] -anchor "left center" -color yellow -size 12 [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            gui::highlight_net [$net getName] 1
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
puts "ECO picture: [llength $cells] cells marked in $picture"
