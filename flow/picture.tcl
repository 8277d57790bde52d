source flow/settings.tcl

read_lefs
read_def $flow_dir/detail.def

# Cells and macros only, without the supply straps that would cover them
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/place.png
