source flow/settings.tcl

read_db $flow_dir/eco.odb
read_libraries

filler_placement $fill_cells
global_connect
check_placement

write_db $flow_dir/fill.odb
write_def $flow_dir/fill.def
