# KIT
# Sign-off reads the ORFS platform's copies of the kit's views, whose via rules and revision
# differ from the kit's own, so the flow reads them too and takes the kit's only where the
# platform has none (the 256x16 SRAM).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

proc kit_view {kind name} {
    if {[file exists $::platform/$kind/$name]} {
        return $::platform/$kind/$name
    }
    return $::kit/sg13g2_sram/$kind/$name
}

set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list $tech_lef $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram $sram_masters {
    lappend lefs [kit_view lef $sram.lef]
    lappend slow_libs [kit_view lib ${sram}_slow_1p08V_125C.lib]
}
set wire_rc $platform/setRC.tcl
set flow_dir $::env(FLOW_DIR)

proc read_lefs {} {
    foreach lef $::lefs {
        read_lef $lef
    }
}

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_timing {} {
    read_sdc constraints/func.sdc
    source $::wire_rc
}

# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.5                    ;# width over height, long side south
set core_margin 10.0
set macro_halo 10.0
set pin_channel 50.0                   ;# between the two SRAMs of a strip
set south_band 330.0                   ;# port columns at a FIFO depth of 16
set table_gap 40.0                     ;# between the routing and slot tables
set site_width 0.48
set row_height 3.78

# PINS
set south_pin_layer Metal2
set west_pin_layer Metal3
set pin_size {0.3 1.0}

# SCAN
# Scan twin of each flop that synthesis may use.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# The clock controllers run on the free clocks, and a chain must not end on the first stage of
# a reset synchronizer.
set scan_exempt {u_occ_sys.* u_occ_tx.* u_*_reset_sync.stage1*}

# ROUTING
set signal_layers Metal2-Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

# PLACEMENT
set place_density 0.60
