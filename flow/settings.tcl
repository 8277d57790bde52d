# KIT
# Sign-off reads the ORFS platform's copies of the kit's views, whose via rules and revision
# differ from the kit's own, so the flow reads them too and takes the kit's only where the
# platform has none (the 256x16 SRAM).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set buffer_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set sram_masters [list $buffer_master RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist]

proc kit_view {kind name} {
    if {[file exists $::platform/$kind/$name]} {
        return $::platform/$kind/$name
    }
    return $::kit/sg13g2_sram/$kind/$name
}

set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list $tech_lef $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $sram_masters {
    lappend lefs [kit_view lef $sram.lef]
    lappend slow_libs [kit_view lib ${sram}_slow_1p08V_125C.lib]
    lappend fast_libs [kit_view lib ${sram}_fast_1p32V_m55C.lib]
}
set rcx_rules $platform/IHP_rcx_patterns.rules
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

# A speed grade's settings file names its own mode constraints.
set sdc_dir constraints

proc read_timing {} {
    read_sdc $::sdc_dir/func.sdc
    source $::wire_rc
    scale_estimates slow
}

# From the clock tree on, every mode is timed at the slow and the fast corner.
set modes {func shift capture}
set corners {slow fast}

proc read_scenes {} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    foreach mode $::modes {
        read_sdc -mode $mode $::sdc_dir/$mode.sdc
    }
    foreach mode $::modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    source $::wire_rc
    scale_estimates
}

# RC CORNERS
# A grade that sets rc_scale times each corner on the capacitance that sign-off gives it, the
# extraction rules' nominal capacitance scaled by the corner's factor (max RC at the slow corner,
# min RC at the fast one), in estimates and in extraction alike. Extraction then also takes the
# technology LEF's cut resistances, of which setRC.tcl leaves a tenth.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Estimates for every scene, or for the session's only scene at one corner
proc scale_estimates {{corner ""}} {
    if {![info exists ::rc_scale]} return
    set file [open $::wire_rc]
    set lines [split [read $file] \n]
    close $file
    set scenes {}
    if {$corner ne ""} {
        lappend scenes {} [dict get $::rc_scale $corner]
    } else {
        foreach mode $::modes {
            dict for {name factor} $::rc_scale {
                lappend scenes [list -corner ${mode}_$name] $factor
            }
        }
    }
    foreach {scene factor} $scenes {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                set_layer_rc {*}$scene -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
                set_wire_rc {*}$scene $kind -resistance $r -capacitance [expr {$c * $factor}]
            }
        }
    }
}

# Extracted parasitics for every scene, or for the session's only scene at one corner
proc extract_routed {{corner ""}} {
    if {![info exists ::rc_scale]} {
        extract_parasitics -ext_model_file $::rcx_rules -for_timing
        return
    }
    dict for {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    set folder $::flow_dir/parasitics
    file mkdir $folder
    write_spef $folder/nominal.spef
    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    dict for {name factor} $::rc_scale {
        if {$corner ne "" && $name ne $corner} continue
        regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled
        set file [open $folder/$name.spef w]
        puts -nonewline $file $scaled
        close $file
        if {$corner ne ""} {
            read_spef $folder/$name.spef
            continue
        }
        foreach mode $::modes {
            read_spef -corner ${mode}_$name $folder/$name.spef
        }
    }
}

# Port budgets count from the mean arrival of the built trees, so each mode's constraints are
# read again on top once the tree stands.
proc reread_constraints {} {
    set ::clock_tree_built 1
    foreach mode $::modes {
        read_sdc -mode $mode $::sdc_dir/$mode.sdc
    }
}

# Worst setup and hold slack and setup TNS of every scene, to a file and the log
proc report_slack_summary {file} {
    set lines [list [format "%-14s %9s %9s %9s" scene setup tns hold]]
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            lappend lines [format "%-14s %9.3f %9.3f %9.3f" $scene [worst_slack -max -scene $scene] \
                [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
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
set sync_first_stage {*.stage1*}
set scan_chain_count 16
set scan_chain_limit 400
set scan_port_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4

# PLACEMENT
set place_density 0.60

# CLOCK TREES
set port_buffer sg13g2_buf_4
set unbuffered_ports {clk_sys clk_tx clk_cfg scan_clk test_mode scan_en}
set clock_fanout 8                     ;# the kit's fanout limit binds clock nets too
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set spine_buffer sg13g2_buf_16
set clock_delay_buffer sg13g2_buf_2
set clock_skew_target 0.25             ;# the tree builder's own aim, under both caps
set hold_margin 0.1                    ;# the SRAMs' address and data hold needs it
set skew_limits {clk_sys 0.6 clk_tx 0.5}
set insertion_limits {clk_sys 3.0 clk_tx 2.7}
set cfg_balance 0.3
set ds_offset_limit 0.1                ;# D and S flops of one port, launch apart

# ROUTING
set signal_layers Metal2-Metal5
set supply_layers {Metal1 Metal5 TopMetal1}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# FILL
# Decap cells go into every gap that takes one, and single fill cells close the rest.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1}
set decap_capacitance {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}   ;# pF at 1.2 V, typical

# GRADE
# FLOW_GRADE names a speed grade whose settings follow the release's.
if {[info exists ::env(FLOW_GRADE)]} {
    source flow/grade_$::env(FLOW_GRADE).tcl
}
