source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set view $views_dir/berbera_rsw
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)

# {port clock}
set inputs {{rx1_char[0]} clk_sys tc_in_tick clk_sys {s_axi_wdata[0]} clk_cfg s_axi_arvalid clk_cfg}
set outputs {link1_start clk_sys ds1_d clk_tx tc_out_tick clk_sys {s_axi_rdata[0]} clk_cfg s_axi_awready clk_cfg}

proc sdc_commands {path} {
    set file [open $path]
    set commands {}
    set command ""
    while {[gets $file line] >= 0} {
        append command $line \n
        if {[info complete $command]} {
            lappend commands $command
            set command ""
        }
    }
    close $file
    return $commands
}

# Worst slack of the paths between a port and a clock
proc worst {direction port clock delay} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
    } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
    }
    if {![llength $ends]} {
        puts "FAIL: no $delay path between $port and $clock"
        exit 1
    }
    get_property [lindex $ends 0] slack
}

# Each arc as the model defines it, read off the slack with zero port delay and no uncertainty:
# an input's setup and hold times at the port, an output's latest and earliest clock-to-output.
proc arc_figures {} {
    set periods {}
    foreach clock [all_clocks] {
        dict set periods [get_name $clock] [get_property $clock period]
    }
    set figures {}
    foreach {port clock} $::inputs {
        set period [dict get $periods $clock]
        dict set figures "$port $clock setup" [expr {$period - [worst in $port $clock max]}]
        dict set figures "$port $clock hold" [expr {-[worst in $port $clock min]}]
    }
    foreach {port clock} $::outputs {
        set period [dict get $periods $clock]
        dict set figures "$port $clock late" [expr {$period - [worst out $port $clock max]}]
        dict set figures "$port $clock early" [worst out $port $clock min]
    }
    return $figures
}

# SIDES
# VIEW_SIDE flat times the final netlist on the corner's parasitics, and VIEW_SIDE model times
# the model in the wrapper. Both read the constraints that the model was written from, the
# wrapper only those that name no pin inside the block.
set model_sdc $views_dir/work/model_func_$corner.sdc
if {$side eq "flat"} {
    read_lefs
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_verilog $view.v
    link_design berbera_rsw
    read_spef ${view}_$corner.spef
    read_sdc $model_sdc
} else {
    read_lef $tech_lef
    read_lef $view.lef
    read_liberty ${view}_$corner.lib
    set file [open ${view}_$corner.lib]
    set model_text [read $file]
    close $file
    read_verilog $views_dir/check/wrapper.v
    link_design berbera_rsw_wrapper
    foreach command [sdc_commands $model_sdc] {
        if {[string first get_pins $command] < 0 && ![string match current_design* $command]} {
            uplevel #0 $command
        }
    }
}

set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

set derated [arc_figures]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [arc_figures]

# CLOCK LATENCY
# Earliest and latest rise at a register of each clock, without derates: on the flat netlist as
# the timer finds them, in the model as its clock tree paths give them for an ideal edge.
foreach clock {clk_sys clk_tx clk_cfg} {
    if {$side eq "flat"} {
        tee -variable report -quiet [list report_clock_latency -clock $clock -digits 4]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> early late]} {
            puts "FAIL: no latency of $clock"
            exit 1
        }
    } else {
        set start [string first "pin(\"$clock\")" $model_text]
        set group [string range $model_text $start [string first "\n    pin(" $model_text $start+1]]
        foreach bound {min max} {
            set pattern "timing_type : ${bound}_clock_tree_path;"
            append pattern {\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+),}
            if {$start < 0 || ![regexp $pattern $group -> value]} {
                puts "FAIL: no $bound clock tree path of $clock in the model"
                exit 1
            }
            set [dict get {min early max late} $bound] $value
        }
    }
    dict set derated "$clock $clock latest" -
    dict set derated "$clock $clock earliest" -
    dict set plain "$clock $clock latest" $late
    dict set plain "$clock $clock earliest" $early
}

proc figure {value} {
    if {$value eq "-"} {
        return -
    }
    format %.3f $value
}

proc difference {model flat} {
    if {$model eq "-"} {
        return -
    }
    format %+.3f [expr {$model - $flat}]
}

# The flat side leaves its figures for the model's session, which writes the table.
if {$side eq "flat"} {
    set file [open $::env(VIEW_REPORT) w]
    dict for {key value} $derated {
        puts $file [join [list {*}$key $value [dict get $plain $key]] \t]
    }
    close $file
    exit
}

set flat {}
set file [open $views_dir/check/arcs_flat_$corner.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] port clock kind value bare
    dict set flat "$port $clock $kind" [list $value $bare]
}
close $file

set lines [list "# $corner corner, func mode, from $flow_dir/final.odb of commit $::env(VIEWS_RUN)" \
    "# ns; derated as the constraints say, and plain without derates" \
    [format "%-16s %-8s %-8s %8s %8s %7s %8s %8s %7s" port clock arc flat model diff flat_plain model_plain diff]]
dict for {key value} $derated {
    lassign $key port clock kind
    lassign [dict get $flat $key] flat_value flat_bare
    set bare [dict get $plain $key]
    lappend lines [format "%-16s %-8s %-8s %8s %8s %7s %8s %8s %7s" $port $clock $kind [figure $flat_value] \
        [figure $value] [difference $value $flat_value] [figure $flat_bare] [figure $bare] [difference $bare $flat_bare]]
}
set file [open $::env(VIEW_REPORT) w]
puts $file [join $lines \n]
close $file
