source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY PINS
# The chip joins VDD and VSS on the TopMetal1 straps, which the power grid stage makes pins of
# the block. The abstract takes its supply pins from them.
foreach {net use} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getSigType] ne $use} {
        error "$net is no $use pin of the routed database"
    }
    set shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    puts "$net: $use pin with [llength $shapes] shapes on [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]"
}

# ABSTRACT
set raw $views_dir/work/abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# OBSTRUCTIONS
# Every layer up to TopMetal1 is blocked over the whole outline, less each pin and a clearance
# of the layer's minimum spacing around it, so that the chip reaches a pin on its own layer
# and routes nothing else over the block below TopMetal2.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc pin_holes {layer} {
    set spacing [[$::tech findLayer $layer] getSpacing]
    set holes {}
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    return $holes
}

# Rectangles that cover the outline less the holes, cut in slabs across x and merged along
# it where neighbouring slabs leave the same spans free
proc cover_in_slabs {outline holes} {
    lassign $outline x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        lappend edges [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set open {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right && $hy1 > $y0 && $hy0 < $y1} {
                lappend cuts [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
            }
        }
        set spans {}
        set bottom $y0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut low high
            if {$low > $bottom} {
                lappend spans [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend spans [list $bottom $y1]
        }

        set next {}
        foreach span $spans {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lassign $span low high
                lappend rects [list $start $low $left $high]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lassign $span low high
        lappend rects [list $start $low $x1 $high]
    }
    return $rects
}

proc swap_axes {rects} {
    lmap rect $rects { lassign $rect a b c d; list $b $a $d $c }
}

# Slabs along whichever axis gives fewer rectangles
proc obstruction {layer} {
    set holes [pin_holes $layer]
    set across [cover_in_slabs $::outline $holes]
    set along [swap_axes [cover_in_slabs [lindex [swap_axes [list $::outline]] 0] [swap_axes $holes]]]
    if {[llength $along] < [llength $across]} {
        return $along
    }
    return $across
}

set units [$block getDbUnitsPerMicron]
set obs "  OBS\n"
foreach layer $blocked_layers {
    set rects [obstruction $layer]
    puts "$layer: [llength $rects] obstruction rectangles"
    append obs "    LAYER $layer ;\n"
    foreach rect $rects {
        append obs "      RECT [join [lmap value $rect { format %.3f [expr {double($value) / $units}] }]] ;\n"
    }
}
append obs "  END\n"

set file [open $raw]
set text [read $file]
close $file
regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text
set file [open $views_dir/berbera_rsw.lef w]
puts -nonewline $file $text
close $file
