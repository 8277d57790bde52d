source flow/settings.tcl

read_lefs
read_libraries
read_verilog $flow_dir/synth.v
link_design berbera_rsw

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops count at the area of their scan twins, since the swap follows this stage. The few
# flops that stay unscanned are counted too, which adds well under 0.1%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Spare cells join after global placement, so a release that plans them counts them here.
if {[info exists spare_group]} {
    set spare_area 0.0
    foreach {name count} $spare_group {
        set master [$db findMaster $name]
        set spare_area [expr {$spare_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set spare_area [expr {$spare_area * $spare_group_count}]
    puts [format "spare cells %.0f um2 in %d groups" $spare_area $spare_group_count]
    set cell_area [expr {$cell_area + $spare_area}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]

# A grade that replaces a release in the chip keeps that release's core, and so its outline,
# pins and macro places, whatever its own netlist's area.
if {[info exists release_core]} {
    lassign $release_core core_width core_height
    puts [format "core kept at the release's, %.1f%% of it taken by cells and macros" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# The starting utilization is kept for the floorplan check, which sees the cells only later,
# with buffers added and spares placed.
set figures [open $flow_dir/floorplan_figures.txt w]
puts $figures [format "cell_area %.3f\nmacro_area %.3f\ncore %.2f %.2f\nutilization %.3f" $cell_area $macro_area \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $figures

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# TRACKS
# The kit's default tracks miss the cells' pin grid, so the lower metals use the site pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

if {[info exists macro_layout]} {
    source flow/macro_layout.tcl
} else {
    set column [expr {$core_width / 8.0}]
    set buffer_cell [$db findMaster $buffer_master]
    set buffer_width [expr {double([$buffer_cell getWidth]) / $dbu}]
    set buffer_height [expr {double([$buffer_cell getHeight]) / $dbu}]
    set lower_y [expr {$margin_y + [snap [expr {$south_band + $macro_halo}] $row_height]}]
    set upper_y [expr {$margin_y + [snap [expr {$south_band + $macro_halo + $buffer_height + $pin_channel + $row_height - 0.01}] $row_height]}]
    set strip_top [expr {$upper_y + $buffer_height + $macro_halo}]

    set route_master [$db findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
    set slots_master [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
    set route_width [expr {double([$route_master getWidth]) / $dbu}]
    set slots_width [expr {double([$slots_master getWidth]) / $dbu}]
    set north_height [expr {double([$route_master getHeight]) / $dbu + $macro_halo}]
    if {$strip_top + $north_height > $margin_y + $core_height} {
        error [format "the strips reach %.1f um and the tables need %.1f um more, above the core's %.1f um" \
            $strip_top $north_height [expr {$margin_y + $core_height}]]
    }
    set route_x [expr {$margin_x + [snap [expr {($core_width - $route_width - $table_gap - $slots_width) / 2}] $site_width]}]
    set slots_x [expr {$route_x + [snap [expr {$route_width + $table_gap + $site_width - 0.01}] $site_width]}]

    set placed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$master eq $buffer_master} {
            set master buffer
        }
        switch $master {
            buffer {
                if {![regexp {u_slice\\?\[(\d+)\\?\]} $name -> port]} {
                    error "receive buffer $name names no port slice"
                }
                set pair [expr {($port - 1) / 2}]
                set x [expr {$margin_x + [snap [expr {$column * (2 * $pair + 1) - $buffer_width / 2}] $site_width]}]
                set y [expr {$port % 2 ? $lower_y : $upper_y}]
            }
            RM_IHPSG13_1P_256x16_c2_bm_bist {
                set x $route_x
                set y [expr {$margin_y + [snap [expr {$core_height - $height}] $row_height]}]
            }
            RM_IHPSG13_1P_64x64_c2_bm_bist {
                set x $slots_x
                set y [expr {$margin_y + [snap [expr {$core_height - $height}] $row_height]}]
            }
            default {
                continue
            }
        }
        # R0 puts the pins on the south edge
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {$placed != 10} {
        error "placed $placed SRAMs, expected 10"
    }
}

# MACRO LEGALITY
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {$x0 % 5 || $y0 % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {$x0 - $halo < $ox1 && $ox0 < $x1 + $halo && $y0 - $halo < $oy1 && $oy0 < $y1 + $halo} {
            error "[$inst getName] and $other come within the halo of each other"
        }
    }
    lappend boxes [$inst getName] $x0 $y0 $x1 $y1
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc spread_pins {ports layer from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $::pin_size -force_to_die_boundary
        incr index
    }
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

set die_height [expr {$core_height + 2 * $margin_y}]

# Each port's rx, link and ds pins lie in its own column, ports 1 to 8 from west to east
for {set port 1} {$port <= 8} {incr port} {
    set west [expr {$margin_x + $column * ($port - 1)}]
    set ports [concat [port_names rx${port}_*] [port_names link${port}_*] [port_names ds${port}_*]]
    spread_pins $ports $south_pin_layer [list [expr {$west + 0.1 * $column}] 0] [list [expr {$west + 0.9 * $column}] 0]
}

# AXI and time-code in the upper west, clocks in the middle, resets and test pins lower
set axi [port_names {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set time_code [port_names {tc_in_* tc_out_*}]
spread_pins [concat $axi $time_code] $west_pin_layer [list 0 [expr {0.95 * $die_height}]] [list 0 [expr {0.58 * $die_height}]]
spread_pins {clk_cfg clk_sys clk_tx scan_clk} $west_pin_layer [list 0 [expr {0.54 * $die_height}]] [list 0 [expr {0.46 * $die_height}]]
set test [concat {rst_cfg_n rst_sys_n rst_tx_n test_mode scan_en} [port_names scan_in*] [port_names scan_out*]]
spread_pins $test $west_pin_layer [list 0 [expr {0.42 * $die_height}]] [list 0 [expr {0.05 * $die_height}]]

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue }]
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
