# Prints the area of the planned spare cells, from the settings and the cell library's LEF
source flow/settings.tcl

set sizes {}
set file [open [lindex $lefs 1]]
set master ""
foreach line [split [read $file] \n] {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
        set master $name
    } elseif {$master ne "" && [regexp {^\s*SIZE (\S+) BY (\S+)} $line -> width height]} {
        dict set sizes $master [expr {$width * $height}]
        set master ""
    }
}
close $file

set area 0.0
foreach {name count} $spare_group {
    if {![dict exists $sizes $name]} {
        error "no size for $name"
    }
    set area [expr {$area + $count * [dict get $sizes $name]}]
}
puts [format %.1f [expr {$area * $spare_group_count}]]
