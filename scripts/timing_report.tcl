# Run on one stage's database (REPORT_STAGE), every mode at both corners, with extracted
# parasitics once routed and placement parasitics before
source flow/settings.tcl
set stage $::env(REPORT_STAGE)
read_db $flow_dir/$stage.odb
read_scenes
reread_constraints
if {$stage in {route_detail eco final}} {
    extract_routed
} else {
    estimate_parasitics -placement
}
source scripts/clock_figures.tcl
set block [ord::get_db_block]

proc worst_path {scene args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -scene $scene] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc describe {path} {
    if {![llength $path]} {
        return "no path"
    }
    set start [get_full_name [get_property $path startpoint]]
    format "%7.3f  %s -> %s" [get_property $path slack] $start [get_full_name [get_property $path endpoint]]
}

# WORST SETUP BY CAPTURING CLOCK
puts "\nworst setup at the slow corner, by capturing clock (slack ns, start -> end)"
foreach mode $modes {
    set worst {}
    foreach path [find_timing_paths -path_delay max -scene ${mode}_slow -group_path_count 200 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {![llength $clock]} continue
        set name [get_name $clock]
        if {![dict exists $worst $name] || [get_property $path slack] < [get_property [dict get $worst $name] slack]} {
            dict set worst $name $path
        }
    }
    foreach name [lsort [dict keys $worst]] {
        puts [format "%-8s %-9s %s" $mode $name [describe [dict get $worst $name]]]
    }
}

# BUFFER READS
# Each receive buffer's worst read path, and its clock pin's lead over its read registers
puts "\nbuffer reads at the slow corner (slack ns in func and capture, clock lead ns)"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_master} continue
    set name [plain [$inst getName]]
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/A_CLK]
    set line [format "%-36s" $name]
    foreach mode {func capture} {
        set path [worst_path ${mode}_slow -from $pin -path_delay max]
        if {[llength $path]} {
            append line [format " %8.3f" [get_property $path slack]]
        } else {
            append line [format " %8s" untimed]
        }
    }
    set ends [lmap path [find_timing_paths -from $pin -path_delay max -scene func_slow -group_path_count 16 -endpoint_path_count 1] {
        get_property $path endpoint }]
    set clocks [lmap end $ends { get_pins -of_objects [get_cells -of_objects $end] -filter "name == CLK" }]
    set mean [expr {[tcl::mathop::+ {*}[lmap clock $clocks { lindex [late_arrival $clock func_slow] 1 }]] / [llength $clocks]}]
    puts [format "%s   lead %.3f" $line [expr {$mean - [lindex [late_arrival $pin func_slow] 1]}]]
}

# CROSSBAR CYCLE
# From the head registers of every slice through the crossbar select into each output's
# character register, which stands in the output's column
puts "\ncrossbar cycle at the slow corner in func, by output (slack ns, start -> end)"
for {set port 0} {$port < 8} {incr port} {
    set path [worst_path func_slow -from [get_cells {u_switch.u_slice*.entry_*}] \
        -to [get_cells u_switch.u_crossbar.g_output\\\[$port\\\].char_out*] -path_delay max]
    puts [format "output %d  %s" [expr {$port + 1}] [describe $path]]
}

# OTHER PATHS
puts "\nworst setup at the slow corner other than buffer reads"
foreach mode {func capture} {
    set count 0
    foreach path [find_timing_paths -path_delay max -scene ${mode}_slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
        if {[string match *u_buffer.u_macro* [get_full_name [get_property $path startpoint]]]} continue
        puts [format "%-8s %s" $mode [describe $path]]
        if {[incr count] == 5} break
    }
}

# HOLD
puts "\nworst hold by scene (ns)"
foreach mode $modes {
    foreach corner $corners {
        puts [format "%-14s %7.3f" ${mode}_$corner [worst_slack -min -scene ${mode}_$corner]]
    }
}

puts "\nworst hold at the fast corner in func"
foreach path [find_timing_paths -path_delay min -scene func_fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [describe $path]
}

# CLOCK FIGURES
puts "\nclock figures, placement parasitics, every sink (SRAM clock pins included)"
report_clock_figures
