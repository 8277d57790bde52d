# MACRO PLACES OF A REDESIGNED FLOORPLAN
# Sourced by the floorplan stage when the settings name a macro_layout. Every place is computed
# from the outline and the masters' sizes, and each macro is turned so that its pins face the
# logic that reads them.

proc master_size {name} {
    set master [$::db findMaster $name]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# The kit's SRAMs have their signal pins on the south edge, which R90 turns to the east and
# R270 to the west.
proc facing {name side} {
    set master [$::db findMaster $name]
    set pin_box {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_box [$box yMin]
            }
        }
    }
    if {[tcl::mathfunc::max {*}$pin_box] > [$master getHeight] / 4} {
        error "$name has signal pins away from its south edge"
    }
    dict get {south R0 north MX east R90 west R270} $side
}

proc turned {orient} {
    expr {$orient in {R90 R270 MXR90 MYR90}}
}

set column [expr {$core_width / 8.0}]
lassign [master_size $buffer_master] buffer_width buffer_height
lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] route_width route_height
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] slots_width slots_height
set places {}

switch $macro_layout {
    side_tables {
        # TABLES AT THE EAST SIDE
        # Both tables stand turned against the east edge with their pins facing west. The slot
        # table reaches from the north edge down to the south band, and the routing table stands
        # in its north corner with a pin channel between them. The strips keep release 1.0's
        # buffers, pins south, spread evenly west of the tables.
        set slots_orient [facing RM_IHPSG13_1P_64x64_c2_bm_bist west]
        set route_orient [facing RM_IHPSG13_1P_256x16_c2_bm_bist west]
        set slots_x [snap [expr {$core_width - $slots_height - $table_offset}] $site_width]
        set slots_y [snap [expr {$core_height - $slots_width}] $row_height]
        set route_x [snap [expr {$slots_x - $table_channel - $route_height}] $site_width]
        set route_y [snap [expr {$core_height - $route_width}] $row_height]
        if {$slots_y - $macro_halo < $south_band} {
            error [format "the slot table reaches down to %.1f um, into the south band of %.1f um" $slots_y $south_band]
        }
        dict set places slots [list $slots_x $slots_y $slots_orient]
        dict set places route [list $route_x $route_y $route_orient]

        set strips_width [expr {$route_x - $macro_halo}]
        set channel [expr {($strips_width - 4 * $buffer_width) / 5.0}]
        set lower_y [snap [expr {$south_band + $macro_halo}] $row_height]
        set upper_y [snap [expr {$lower_y + $buffer_height + $pin_channel + $row_height - 0.01}] $row_height]
        for {set pair 0} {$pair < 4} {incr pair} {
            set x [snap [expr {$channel + $pair * ($buffer_width + $channel)}] $site_width]
            dict set places buffer[expr {2 * $pair + 1}] [list $x $lower_y R0]
            dict set places buffer[expr {2 * $pair + 2}] [list $x $upper_y R0]
        }
        if {$upper_y + $buffer_height + $macro_halo > $core_height} {
            error "the strips reach above the core"
        }
        puts [format "tables at %.2f and %.2f um, strip channels %.1f um, strips from %.2f to %.2f um" \
            $route_x $slots_x $channel $lower_y [expr {$upper_y + $buffer_height}]]
    }
    turned_buffers {
        # TURNED BUFFERS
        # Each buffer stands turned with its pins facing east, two rows of four above the south
        # band, and the tables keep release 1.0's places against the north edge.
        set buffer_orient [facing $buffer_master east]
        set channel [expr {($core_width - 4 * $buffer_height) / 5.0}]
        set lower_y [snap [expr {$south_band + $macro_halo}] $row_height]
        set upper_y [snap [expr {$lower_y + $buffer_width + $buffer_row_gap + $row_height - 0.01}] $row_height]
        for {set pair 0} {$pair < 4} {incr pair} {
            set x [snap [expr {$channel + $pair * ($buffer_height + $channel)}] $site_width]
            dict set places buffer[expr {2 * $pair + 1}] [list $x $lower_y $buffer_orient]
            dict set places buffer[expr {2 * $pair + 2}] [list $x $upper_y $buffer_orient]
        }
        set route_x [snap [expr {($core_width - $route_width - $table_gap - $slots_width) / 2}] $site_width]
        set slots_x [snap [expr {$route_x + $route_width + $table_gap + $site_width - 0.01}] $site_width]
        dict set places route [list $route_x [snap [expr {$core_height - $route_height}] $row_height] R0]
        dict set places slots [list $slots_x [snap [expr {$core_height - $slots_height}] $row_height] R0]
        set logic_band [expr {$core_height - $route_height - $macro_halo - ($upper_y + $buffer_width + $macro_halo)}]
        if {$logic_band < 0} {
            error "the turned strips reach the tables"
        }
        puts [format "strip channels %.1f um, strips from %.2f to %.2f um, %.1f um of logic under the tables" \
            $channel $lower_y [expr {$upper_y + $buffer_width}] $logic_band]
    }
    strips {
        # FOUR EVEN STRIPS
        # Two upright buffers to a strip, pins south, with the pin channel between them, and five
        # channels of one width across the core. The tables stand against the north edge with
        # the route unit and scheduler beneath them.
        set channel [expr {($core_width - 4 * $buffer_width) / 5.0}]
        set lower_y [snap [expr {$south_band + $macro_halo}] $row_height]
        set upper_y [snap [expr {$lower_y + $buffer_height + $pin_channel + $row_height - 0.01}] $row_height]
        for {set pair 0} {$pair < 4} {incr pair} {
            set x [snap [expr {$channel + $pair * ($buffer_width + $channel)}] $site_width]
            dict set places buffer[expr {2 * $pair + 1}] [list $x $lower_y R0]
            dict set places buffer[expr {2 * $pair + 2}] [list $x $upper_y R0]
        }
        set route_x [snap [expr {($core_width - $route_width - $table_gap - $slots_width) / 2}] $site_width]
        set slots_x [snap [expr {$route_x + $route_width + $table_gap + $site_width - 0.01}] $site_width]
        dict set places route [list $route_x [snap [expr {$core_height - $route_height}] $row_height] R0]
        dict set places slots [list $slots_x [snap [expr {$core_height - $slots_height}] $row_height] R0]
        set strip_top [expr {$upper_y + $buffer_height + $macro_halo}]
        set logic_band [expr {$core_height - $route_height - $macro_halo - $strip_top}]
        if {$logic_band < 0} {
            error "the strips reach the tables"
        }
        puts [format "strip channels %.1f um, strips from %.2f to %.2f um, %.1f um of logic under the tables" \
            $channel $lower_y [expr {$upper_y + $buffer_height}] $logic_band]
    }
    default {
        error "no macro layout named $macro_layout"
    }
}

set placed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $buffer_master} {
        set master buffer
    }
    switch $master {
        buffer {
            if {![regexp {u_slice\\?\[(\d+)\\?\]} $name -> port]} {
                error "receive buffer $name names no port slice"
            }
            set key buffer$port
        }
        RM_IHPSG13_1P_256x16_c2_bm_bist { set key route }
        RM_IHPSG13_1P_64x64_c2_bm_bist { set key slots }
        default { continue }
    }
    lassign [dict get $places $key] x y orient
    # place_macro refuses a right-angle turn, so a turned macro is set by its box's corner.
    if {[turned $orient]} {
        $inst setOrient $orient
        $inst setLocation [expr {round(($margin_x + $x) * $dbu)}] [expr {round(($margin_y + $y) * $dbu)}]
    } else {
        place_macro -macro_name $name -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
            -orientation $orient -exact
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 10} {
    error "placed $placed SRAMs, expected 10"
}
