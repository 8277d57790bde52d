source flow/settings.tcl

set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/detail.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$flow_dir/place.png"}]
set scale [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 2.0}]

read_lefs
read_def $layout

# Cells, macros and signal wires, without the supply straps that would cover them
save_image -resolution $scale -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
