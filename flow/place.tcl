source flow/settings.tcl

read_db $flow_dir/grid.odb
read_libraries
read_timing
set_routing_layers -signal $signal_layers

# UNCONSTRAINED ENDPOINTS
# Every register input and output port must be timed before the placer weights nets by slack.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "the constraints leave endpoints untimed"
}

# CLOCK CONTROLLERS
# The gate and mux of each controller are the roots of their trees, so they are fixed before
# placement: clk_sys at the die centre, clk_tx at the centre of the south band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set roots [dict create \
    u_occ_sys [list $centre_x [expr {([$die yMin] + [$die yMax]) / 2}]] \
    u_occ_tx [list $centre_x [expr {[$core yMin] + round($south_band * $dbu / 2)}]]]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]

# A root that falls on a macro or its halo moves sideways to the nearer side of it.
proc clear_of_macros {x y width} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
        if {$x + $width < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
        set west [expr {[$box xMin] - $halo - $width}]
        set east [expr {[$box xMax] + $halo}]
        return [expr {$x - $west < $east - $x ? $west : $east}]
    }
    return $x
}

dict for {controller place} $roots {
    lassign $place x y
    set width $site
    foreach cell {u_clock_gate.u_cell u_clock_mux.u_cell} {
        incr width [expr {[[[$block findInst $controller.$cell] getMaster] getWidth] + $site}]
    }
    set x [clear_of_macros $x $y $width]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    set orient [expr {(($y - [$core yMin]) / $row) % 2 ? "MX" : "R0"}]
    set offset 0
    foreach cell {u_clock_gate.u_cell u_clock_mux.u_cell} {
        set inst [$block findInst $controller.$cell]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus FIRM
        incr offset [expr {[[$inst getMaster] getWidth] + $site}]
    }
}

# SYNCHRONIZERS
# A release that sets keep_synchronizers holds each first stage's output net as synthesis left
# it, so that no repair puts a buffer between the stages and scan stitching finds the pair.
if {[info exists keep_synchronizers]} {
    set held 0
    foreach inst [$block getInsts] {
        if {![string match $sync_first_stage [$inst getName]]} continue
        [[$inst findITerm Q] getNet] setDoNotTouch 1
        incr held
    }
    puts "synchronizer first stages held: $held"
}

# TRANSMITTER COLUMNS
# A grade that sets transmitter_column_height holds each port's transmitter in its column of
# the south band, under its pins, from the core's edge to that height. Synthesis keeps only the
# registers' names, so the gates between them join the transmitter too: a gate does when every
# register and held gate on its nets belongs to that transmitter. Held registers alone were
# packed against the column's top edge, with their logic just above it.
# A release that sets column_members (pairs of a pattern that captures an index, and the offset
# from that index to the column's) also holds other units' registers in the columns.
proc port_of_name {name} {
    if {[info exists ::column_members]} {
        foreach {pattern offset} $::column_members {
            if {[regexp $pattern [string map {\\ {}} $name] -> index]} {
                return [expr {$index + $offset}]
            }
        }
        return ""
    }
    if {[regexp {^g_port\[(\d)\]\.u_tx\.} [string map {\\ {}} $name] -> port]} {
        return $port
    }
    return ""
}

if {[info exists transmitter_column_height]} {
    set owner {}
    set named {}
    foreach inst [$block getInsts] {
        set port [port_of_name [$inst getName]]
        if {$port ne ""} {
            dict set owner $inst $port
        } elseif {![string match _* [$inst getName]]} {
            dict set named $inst 1
        }
    }
    for {set round 0} {$round < $transmitter_logic_depth} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $owner $inst] || [dict exists $named $inst] || [[$inst getMaster] isBlock]} continue
            set ports {}
            set foreign 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $transmitter_net_pins} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $owner $neighbour]} {
                        dict set ports [dict get $owner $neighbour] 1
                    } elseif {[dict exists $named $neighbour]} {
                        set foreign 1
                    }
                }
            }
            if {!$foreign && [dict size $ports] == 1} {
                dict set joined $inst [lindex [dict keys $ports] 0]
            }
        }
        set owner [dict merge $owner $joined]
    }

    set column [expr {[$core dx] / 8.0}]
    set inset [expr {round($transmitter_column_inset * $dbu)}]
    for {set port 0} {$port < 8} {incr port} {
        set region [odb::dbRegion_create $block transmitter_$port]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round([$core xMin] + $port * $column) + $inset}] [$core yMin] \
            [expr {round([$core xMin] + ($port + 1) * $column) - $inset}] \
            [expr {[$core yMin] + round($transmitter_column_height * $dbu)}]
        set group [odb::dbGroup_create $region transmitter_$port]
    }
    set counts {}
    dict for {inst port} $owner {
        [$block findGroup transmitter_$port] addInst $inst
        dict incr counts $port
    }
    dict for {port count} [lsort -stride 2 -integer $counts] {
        puts "transmitter of port [expr {$port + 1}]: $count cells held in its column"
    }
}

# WEST UNITS
# A release that names west_units holds those units, named cells and the gates that the spare
# cells' count gives them, in a region along the west edge beside the AXI pins. The revision
# cells stay out, since they go beside the gates that read them.
if {[info exists west_units]} {
    set spare_procs_only 1
    source flow/spares.tcl
    unset spare_procs_only
    set members {}
    dict for {unit cells} [unit_cells] {
        if {$unit in $west_units} {
            foreach inst $cells {
                dict set members $inst 1
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![is_tie $inst] && [unit_of_name [$inst getName]] in $west_units} {
            dict set members $inst 1
        }
    }
    lassign $west_region width low high
    set region [odb::dbRegion_create $block west_units]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {[$core yMin] + round($low * $dbu)}] \
        [expr {[$core xMin] + round($width * $dbu)}] [expr {[$core yMin] + round($high * $dbu)}]
    set group [odb::dbGroup_create $region west_units]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    puts "west units: [dict size $members] cells held beside the west pins"
}

# CLOCK PAD NETS
# Before the trees, scan_clk is data in the functional mode that placement times, and its repair
# put a buf_1 on the net to both controllers (1.05 ns of slew in shift, run 55). A release that
# sets keep_clock_pad_nets holds the clock pins' nets as they are until the tree builder buffers
# them as trunks.
if {[info exists keep_clock_pad_nets]} {
    foreach port {clk_sys clk_tx clk_cfg scan_clk} {
        [[$block findBTerm $port] getNet] setDoNotTouch 1
    }
}

global_placement -timing_driven -density $place_density

# Buffers from timing-driven placement join the supply nets too
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# SPARE CELLS
if {[info exists spare_group]} {
    source flow/spares.tcl
}

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
