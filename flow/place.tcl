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
dict for {controller place} $roots {
    lassign $place x y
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

global_placement -timing_driven -density $place_density

# Buffers from timing-driven placement join the supply nets too
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
