source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set rc [dict get {slow max fast min} $corner]
file mkdir $views_dir/work

read_db $flow_dir/final.odb
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_spef $views_dir/berbera_rsw_$corner.spef

# MODEL CONSTRAINTS
# The functional hand-off constraints, less three kinds of command. write_timing_model counts
# a driving cell into every arc, and it times the ports by its own input and output delays.
# It cannot hold an exception given with -to or -through, and those of the functional mode
# bound only the crossings between clocks, the scan outputs and, in release 1.6, the buffers'
# reads, none of which gives a port arc.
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

set kept {}
set dropped {}
foreach command [sdc_commands $views_dir/berbera_rsw_func.sdc] {
    regexp {^\s*(\S*)} $command -> name
    if {$name in {set_driving_cell set_input_delay set_output_delay}
        || ($name in {set_max_delay set_min_delay set_false_path set_multicycle_path} && [regexp {\s-(to|through)\s} $command])} {
        dict incr dropped $name
    } else {
        append kept $command
    }
}
puts "left out of the model's constraints: $dropped"
set model_sdc $views_dir/work/model_func_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $kept
close $file
read_sdc $model_sdc

# A release that names model_disabled_arcs takes those cell arcs out of the model. The
# functional mode times the paths behind them over two cycles by an exception that the model
# cannot hold, so held as single-cycle paths they would set the clock's minimum period.
if {[info exists model_disabled_arcs]} {
    set disabled 0
    foreach {cells from to} $model_disabled_arcs {
        foreach cell [get_cells $cells] {
            set name [get_full_name $cell]
            foreach pin [get_pins [string map {[ \\[ ] \\]} $name]/$to] {
                set_disable_timing [get_timing_edges -from [get_pins [string map {[ \\[ ] \\]} $name]/$from] -to $pin]
                incr disabled
            }
        }
    }
    puts "arcs left out of the model: $disabled"
}

set written $views_dir/work/berbera_rsw_$corner.lib
write_timing_model -library_name berbera_rsw_$corner $written

# The library's comment names the mode, the corner and the layout it was taken from. It names
# no commit, so that the committed model rebuilds equal at a later one.
set file [open $written]
set text [read $file]
close $file
set origin "berbera_rsw, func mode, $corner corner with $rc RC, from $flow_dir/final.odb"
regsub {\n  comment : "";\n} $text "\n  comment : \"$origin\";\n" text
set file [open $views_dir/berbera_rsw_$corner.lib w]
puts -nonewline $file $text
close $file
