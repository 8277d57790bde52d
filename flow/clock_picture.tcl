source flow/settings.tcl

set layout $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)
set picture_width 900

read_lefs
read_def $layout
set block [ord::get_db_block]

# TREES
# Each tree's nets, found from its root down through the clock buffers and inverters. The nets
# that reach a receive buffer's clock pin are drawn apart, since the grade feeds those pins from
# branch buffers of their own high in the tree.
# The viewer's highlight groups have fixed colours: 4 red, 1 yellow, 7 blue, 3 magenta.
set roots {
    u_occ_sys.u_clock_mux.u_cell 4
    u_occ_tx.u_clock_mux.u_cell  1
    u_cfg_clock_mux.u_cell       7
}
set buffer_group 3

proc tree_nets {root} {
    set nets {}
    set inst [$::block findInst $root]
    if {$inst eq "NULL"} {
        error "no clock root $root in $::layout"
    }
    set frontier [list $inst]
    while {[llength $frontier]} {
        set frontier [lassign $frontier inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            lappend nets $net
            foreach sink [$net getITerms] {
                set master [[$sink getInst] getMaster]
                if {[$sink isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                    lappend frontier [$sink getInst]
                } elseif {[$sink isInputSignal] && [regexp {^sg13g2_\w*lgcp_} [$master getName]]} {
                    lappend ::gates [$sink getInst]
                }
            }
        }
    }
    return $nets
}

set buffer_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $buffer_master} {
        lappend buffer_nets [[$inst findITerm A_CLK] getNet]
    }
}
set gates {}
dict for {root group} $roots {
    set count 0
    foreach net [tree_nets $root] {
        if {$net ni $buffer_nets} {
            gui::highlight_net [$net getName] $group
            incr count
        }
    }
    puts "clock picture: $root, $count nets"
}

# GATED BRANCHES
# A release with clock gates draws the branches below them apart, in place of the buffer SRAMs'
# clock nets, and marks each gate with a dot.
if {[llength $gates]} {
    set buffer_nets {}
    set count 0
    foreach gate $gates {
        foreach net [tree_nets [$gate getName]] {
            gui::highlight_net [$net getName] $buffer_group
            incr count
        }
    }
    puts "clock picture: [llength $gates] gates, $count gated nets"
}
foreach net $buffer_nets {
    gui::highlight_net [$net getName] $buffer_group
}

# The buffers' clock pins are too small to see, so a ring marks each.
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_master || [llength $gates]} continue
    set box [[$inst findITerm A_CLK] getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]] \
        -anchor "center" -color magenta -size 20 "\u25cb"
}

# KEY
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set microns_per_pixel [expr {($die_right - $die_left) / $picture_width}]
set column_width [expr {($die_right - $die_left) / 4}]
set index 0
set last_key [expr {[llength $gates] ? "gated branches" : "buffer SRAM clock pins"}]
foreach gate $gates {
    set box [$gate getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]] \
        -anchor "center" -color magenta -size 8 "\u25cf"
}
foreach {text colour} [list "clk_sys tree" red "clk_tx tree" yellow "clk_cfg tree" blue $last_key magenta] {
    set x [expr {$die_left + 8 * $microns_per_pixel + $index * $column_width}]
    set y [expr {$die_bottom - 20 * $microns_per_pixel}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 "\u25a0"
    add_label -position [list [expr {$x + 18 * $microns_per_pixel}] $y] -anchor "left center" -color white -size 12 $text
    incr index
}

# Signal wires and supplies stay out, so the trees show over the cells.
save_image -width $picture_width -area [list $die_left [expr {$die_bottom - 40 * $microns_per_pixel}] $die_right \
    [expr {[$die yMax] / double($dbu)}]] \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
