source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set view $views_dir/berbera_rsw
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set report [open $::env(VIEW_REPORT) w]

proc note {line} {
    puts $line
    puts $::report $line
}

proc fail {message} {
    note "FAIL: $message"
    close $::report
    exit 1
}

# Runs a command and fails if it prints a warning or an error, other than those named
proc quietly {what command {allowed {}}} {
    if {[catch {tee -variable ::printed -quiet [list uplevel #0 $command]} message]} {
        fail "$what: $message"
    }
    set complaints {}
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $::printed] {
        if {![regexp {^\[\S+ (\S+)\]} $line -> code] || $code ni $allowed} {
            lappend complaints $line
        }
    }
    if {[llength $complaints]} {
        note [join $complaints \n]
        fail "$what: [llength $complaints] warnings or errors"
    }
}

proc read_cells {} {
    read_lefs
    foreach lib [set ::${::corner}_libs] {
        read_liberty $lib
    }
}

proc read_netlist {path {allowed {}}} {
    quietly "netlist [file tail $path]" [list read_verilog $path]
    quietly "link of [file tail $path]" [list link_design berbera_rsw] $allowed
}

proc file_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Ports of the netlist as {direction range name}, from its module header
proc netlist_ports {path} {
    set ports {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} \
        [file_text $path]] {
        lappend ports [list $direction $range $name]
    }
    return $ports
}

# A committed view starts with the plain header of the views rules.
proc check_header {path header} {
    set file [open $path]
    gets $file line
    close $file
    if {$line ne $header} {
        fail "[file tail $path] starts with \"$line\", not the plain header"
    }
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ABSTRACT
# The abstract, with the slow model beside it, takes the place of the block in a wrapper that
# has the netlist's ports.
proc check_lef {} {
    global view views_dir
    check_header $view.lef "# $::env(VIEW_HEADER)"
    read_lef $::tech_lef
    quietly "abstract" [list read_lef $view.lef]
    set master [[ord::get_db] findMaster berbera_rsw]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        fail "the abstract holds no block berbera_rsw"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    note "outline [microns $width] x [microns $height] um"

    set signals {}
    set supply_shapes {}
    set pin_shapes {}
    foreach mterm [$master getMTerms] {
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        if {![llength $boxes]} {
            fail "pin [$mterm getName] has no shape"
        }
        foreach box $boxes {
            dict lappend pin_shapes [[$box getTechLayer] getName] $box
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin [$mterm getName] has a shape off TopMetal1"
                }
            }
            dict set supply_shapes [$mterm getName] [llength $boxes]
            continue
        }
        lappend signals [list [$mterm getName] [string tolower [$mterm getIoType]]]
        if {[llength $boxes] != 1} {
            fail "signal pin [$mterm getName] has [llength $boxes] shapes"
        }
        set box [lindex $boxes 0]
        if {[[$box getTechLayer] getName] ni {Metal2 Metal3}
            || !([$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height)} {
            fail "signal pin [$mterm getName] is not on Metal2 or Metal3 at the outline"
        }
    }
    foreach {net use} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
            fail "$net is no $use pin of the abstract"
        }
    }
    note "pins: [llength $signals] signal, supply straps $supply_shapes"

    # Each blocked layer may leave free only the pins on it with their clearance.
    set outline_area [expr {double($width) * $height}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
        set free 0.0
        if {[dict exists $pin_shapes $layer]} {
            foreach pin [dict get $pin_shapes $layer] {
                set free [expr {$free + double([$pin getDX] + 2 * $spacing) * ([$pin getDY] + 2 * $spacing)}]
            }
        }
        set area 0.0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
            if {[dict exists $pin_shapes $layer]} {
                foreach pin [dict get $pin_shapes $layer] {
                    if {[overlap $box $pin]} {
                        fail "an obstruction on $layer covers a pin"
                    }
                }
            }
        }
        note [format "obstruction on %-9s %7.3f%% of the outline, pins and clearance %6.3f%%" $layer \
            [expr {100.0 * $area / $outline_area}] [expr {100.0 * $free / $outline_area}]]
        if {$layer eq "TopMetal2" ? $area > 0 : $area + $free < $outline_area} {
            fail "the obstruction on $layer leaves more free than its pins"
        }
    }

    # The signal pins must be the netlist's ports, bit by bit and in the same direction.
    set ports [netlist_ports $view.v]
    set bits {}
    foreach port $ports {
        lassign $port direction range name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                lappend bits [list "$name\[$bit\]" $direction]
            }
        } else {
            lappend bits [list $name $direction]
        }
    }
    set unmatched [concat [lmap bit $bits { if {$bit in $signals} continue; set bit }] \
        [lmap pin $signals { if {$pin in $bits} continue; set pin }]]
    if {[llength $unmatched]} {
        fail "[llength $unmatched] pins or ports differ between the abstract and the netlist, first [lindex $unmatched 0]"
    }

    set wrapper $views_dir/check/wrapper.v
    set file [open $wrapper w]
    puts $file "module berbera_rsw_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  berbera_rsw u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $file "endmodule"
    close $file

    quietly "slow model" [list read_liberty ${view}_slow.lib]
    quietly "wrapper" [list read_verilog $wrapper]
    quietly "link of the wrapper" [list link_design berbera_rsw_wrapper]
    set inst [[ord::get_db_block] findInst u_block]
    set joined 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            incr joined
        }
    }
    note "wrapper: [llength $bits] port bits, u_block of [[$inst getMaster] getName] with $joined pins joined"
}

# TIMING MODEL
proc check_liberty {} {
    global view corner
    check_header ${view}_$corner.lib "/* $::env(VIEW_HEADER) */"
    if {![regexp {\n  comment : "(berbera_rsw, func mode, \w+ corner [^"]*, from [^" ]+/final\.odb)";} \
        [file_text ${view}_$corner.lib] -> origin]} {
        fail "the model's comment does not name the layout alone"
    }
    note $origin
    quietly "model" [list read_liberty ${view}_$corner.lib]
    set cell [get_lib_cells berbera_rsw_$corner/berbera_rsw]
    set arcs {}
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set clock [expr {$from eq "NULL" ? [get_name [$arc_set to]] : [get_name $from]}]
        dict incr arcs "$clock [$arc_set role]"
        dict set timed [get_name [$arc_set to]] 1
    }
    foreach clock {clk_sys clk_tx clk_cfg} {
        if {![get_property [get_lib_pins berbera_rsw_$corner/berbera_rsw/$clock] is_clock]} {
            fail "$clock is no clock pin of the model"
        }
        foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
            if {![dict exists $arcs "$clock $role"]} {
                fail "the model has no $role arc of $clock"
            }
        }
    }
    dict for {key count} $arcs {
        note "arcs $key: $count"
    }
    set untimed {}
    foreach port [get_lib_pins berbera_rsw_$corner/berbera_rsw/*] {
        if {![dict exists $timed [get_name $port]] && ![$port is_bus]} {
            lappend untimed [get_name $port]
        }
    }
    note "pins without an arc: [join [lsort -dictionary $untimed]]"
}

# NETLISTS
proc check_netlist {} {
    global view
    read_cells
    read_netlist $view.v
    set block [ord::get_db_block]
    note "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"
}

# Liberty cells have no supply ports, so the power-aware netlist links against the LEF masters
# alone, and the note on each master without a Liberty cell is let pass.
proc check_pg_netlist {} {
    global view
    read_lefs
    read_netlist $view.pg.v ORD-2011
    set block [ord::get_db_block]
    foreach net {VDD VSS} {
        if {[$block findBTerm $net] eq "NULL"} {
            fail "$net is no port of the power-aware netlist"
        }
    }
    set joined {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set use [[$iterm getMTerm] getSigType]
            if {$use ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $use]} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get {POWER VDD GROUND VSS} $use]"
            }
            dict incr joined [$net getName]
        }
    }
    note "power-aware netlist: [llength [$block getInsts]] instances, supply pins joined $joined"
}

# PARASITICS
proc check_spef {} {
    global view corner
    read_cells
    read_netlist $view.v
    set spef ${view}_$corner.spef
    set text [file_text $spef]
    set unit [dict get {slow 1.12 fast 0.88} $corner]
    if {![regexp -line "^\\*C_UNIT $unit PF\$" $text]} {
        fail "the $corner corner's capacitance unit is not $unit PF"
    }
    quietly "parasitics" [list read_spef $spef]

    # Every net of the netlist that joins two pins or more must be in the file. Names are held
    # without their escapes, which the file and the database place differently.
    set names {}
    set header [string range $text 0 [string first "\n*D_NET " $text]]
    foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
        dict set names $index [string map {\\ {}} $name]
    }
    set described {}
    foreach {- index} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
        dict set described [dict get $names $index] 1
    }
    set bare 0
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $described [string map {\\ {}} [$net getName]]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "net [$net getName] joins pins but has no parasitics"
        }
        incr bare
    }
    note "parasitics: [dict size $described] nets in the file, [llength [[ord::get_db_block] getNets]] in the netlist,\
        $bare of them without parasitics and each with a single pin"
}

# CONSTRAINTS
# A hand-off file must name ports and leaf pins only, source nothing and read with no warning.
# The mode is then timed on the netlist and the corner's parasitics.
proc check_sdc {} {
    global view corner
    set mode $::env(VIEW_MODE)
    set sdc ${view}_$mode.sdc
    check_header $sdc "# $::env(VIEW_HEADER)"
    set text [file_text $sdc]
    foreach finder {get_cells get_nets get_lib_cells get_lib_pins} {
        if {[string first $finder $text] >= 0} {
            fail "the constraints use $finder"
        }
    }
    if {[regexp -line {^\s*source\s} $text]} {
        fail "the constraints source another file"
    }
    read_cells
    read_netlist $view.v
    quietly "parasitics" [list read_spef ${view}_$corner.spef]
    quietly "constraints of $mode" [list read_sdc $sdc]

    # The netlist is flat, so a pin of a module would have shown as a pin not found.
    set names [lsort -unique [lmap {- name} [regexp -all -inline {get_pins \{([^\}]*)\}} $text] { set name }]]
    note "$mode: [llength $names] leaf pins named, [regexp -all {get_ports } $text] port lookups"
    note [format "%s at the %s corner: setup %.3f ns, hold %.3f ns" $mode $corner \
        [worst_slack -max] [worst_slack -min]]
}

# One view a session, named by VIEW_CHECK. The session fails on any error, and on any warning
# while the view itself is read.
check_$::env(VIEW_CHECK)
close $report
