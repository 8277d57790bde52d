source flow/settings.tcl

set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work

read_db $flow_dir/final.odb
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_spef -name max_rc $views_dir/berbera_rsw_slow.spef
read_spef -name min_rc $views_dir/berbera_rsw_fast.spef

# Port budgets count from the mean clock arrival at both corners, so the mode's constraints are
# read again once both scenes stand on the extracted wires, as in the layout stages.
read_sdc -mode $mode $sdc_dir/$mode.sdc
define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef max_rc
define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef min_rc
set clock_tree_built 1
read_sdc -mode $mode $sdc_dir/$mode.sdc

set written $views_dir/work/berbera_rsw_$mode.sdc
write_sdc -mode $mode $written

# HAND-OFF FILE
# The writer names the slow library in each set_driving_cell, which a session at the fast
# corner lacks. The library is left out, so the first one that holds the cell serves.
set file [open $written]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $views_dir/berbera_rsw_$mode.sdc w]
puts -nonewline $file $text
close $file
