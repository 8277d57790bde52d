source flow/settings.tcl

read_db $::env(ECO_START)
read_scenes
reread_constraints
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# START STATE
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Pins of every signal net with the places of their cells, so that a net counts as changed
# when a pin joins or leaves it or when one of its cells is placed anew
proc pin_snapshot {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
    return $pins
}

proc changed_nets {before} {
    set after [pin_snapshot]
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [$::block findNet $name]
        }
    }
    return $changed
}

# Signature of each net's routed shapes, to find wires that the router moved
proc wire_snapshot {} {
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set shapes {}
        $shape_iterator begin [$net getWire]
        while {[$shape_iterator next $shape]} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia]]
        }
        dict set signatures [$net getName] [lsort $shapes]
    }
    return $signatures
}

set start_pins [pin_snapshot]
set start_wires [wire_snapshot]

# PATCH
# This shell has no JSON package, so Python turns the patch into one record a line, with fields
# split by tabs.
set converter {
import json, sys
patch = json.load(open(sys.argv[1]))
if patch.get("format") != 1:
    sys.exit("patch format %r is not 1" % patch.get("format"))
name = lambda item: item if isinstance(item, str) else item["name"]
for net in patch["nets_added"]:
    print("net", net, sep="\t")
for cell in patch["cells_added"]:
    print("cell", cell["name"], cell["master"], *[f for pin in cell["pins"].items() for f in pin], sep="\t")
for change in patch["reconnected"]:
    print("reconnect", change["cell"], change["pin"], change["from"], change["to"], sep="\t")
for cell in patch["cells_removed"]:
    print("remove", name(cell), sep="\t")
for cell in patch["dead_cells"]:
    print("dead", name(cell), sep="\t")
}
set records [lmap line [split [exec python3 -c $converter $::env(ECO_PATCH)] \n] { split $line \t }]

# Verilog names come unescaped, while the database escapes the brackets of hierarchical names
# (g_port\[0\].u_tx) and keeps those of port bits (scan_in[0]). Both forms are looked up.
proc find_object {kind name} {
    set plain [string map {\\ {}} $name]
    set found {}
    foreach form [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set object [$::block find$kind $form]
        if {$object ne "NULL" && $object ni $found} {
            lappend found $object
        }
    }
    if {[llength $found] != 1} {
        error "ECO patch: [dict get {Inst cell Net net} $kind] $name matches [llength $found] objects in the database"
    }
    return [lindex $found 0]
}

proc new_name {kind name} {
    set plain [string map {\\ {}} $name]
    foreach form [list $plain [string map {[ \\[ ] \\]} $plain]] {
        if {[$::block find$kind $form] ne "NULL"} {
            error "ECO patch: [dict get {Inst cell Net net} $kind] $name is in the database already"
        }
    }
    return [expr {[string match {*[][]*} $plain] ? [string map {[ \\[ ] \\]} $plain] : $plain}]
}

# Signal pins of the given nets, for the paths through them
proc net_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [lsort -unique $pins]
}

# New nets are not there yet, and a name that matches nothing stops the edits below.
set patch_nets {}
foreach record $records {
    switch [lindex $record 0] {
        cell - reconnect {
            set names [expr {[lindex $record 0] eq "cell" ? [dict values [lrange $record 3 end]] : [lrange $record 3 4]}]
            foreach name $names {
                if {![catch {find_object Net $name} net] && $net ni $patch_nets} {
                    lappend patch_nets $net
                }
            }
        }
        remove {
            foreach iterm [[find_object Inst [lindex $record 1]] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm getNet] ni $patch_nets} {
                    lappend patch_nets [$iterm getNet]
                }
            }
        }
    }
}

# TIMING BEFORE
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_slack_summary $reports/eco1_before.rpt

# Worst setup (max) and hold (min) slack of every scene over the paths through the given pins,
# empty where no path is timed
proc path_slack {pins} {
    set slacks {}
    foreach mode $::modes {
        foreach corner $::corners {
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks -through [get_pins $pins] -path_delay $delay -scene ${mode}_$corner -format end -digits 3
                }
                set worst ""
                foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set slacks ${mode}_$corner $delay $worst
            }
        }
    }
    return $slacks
}

proc misses {slacks} {
    set missed {}
    set timed 0
    dict for {scene pair} $slacks {
        dict for {delay slack} $pair {
            if {$slack ne ""} {
                incr timed
                if {$slack < 0} {
                    lappend missed "$scene $delay $slack"
                }
            }
        }
    }
    if {!$timed} {
        error "ECO: no timed path passes the changed nets"
    }
    return $missed
}

# The release meets timing, so this only stops a patch whose nets carry no timed path.
set slack_before [path_slack [net_pins $patch_nets]]
misses $slack_before

# A pin that joins an extracted net stops the stage, so estimates stand in until the
# new wires are extracted.
estimate_parasitics -placement

# EDITS
global_route -start_incremental

set new_cells {}
set removed_cells {}
set dead_cells {}
foreach record $records {
    switch [lindex $record 0] {
        net {
            odb::dbNet_create $block [new_name Net [lindex $record 1]]
        }
        cell {
            lassign $record kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "ECO patch: no library cell $master_name for $name"
            }
            set cell [odb::dbInst_create $block $master [new_name Inst $name]]
            foreach {pin net} [lrange $record 3 end] {
                set iterm [$cell findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "ECO patch: $master_name has no pin $pin"
                }
                $iterm connect [find_object Net $net]
            }
            lappend new_cells $cell
        }
        reconnect {
            lassign $record kind name pin from to
            set iterm [[find_object Inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] ne [find_object Net $from]} {
                error "ECO patch: $name/$pin is not on $from"
            }
            $iterm disconnect
            $iterm connect [find_object Net $to]
        }
        remove {
            set cell [find_object Inst [lindex $record 1]]
            lappend removed_cells [list [$cell getName] [[$cell getMaster] getName] [$cell getLocation]]
            odb::dbInst_destroy $cell
        }
        dead {
            lappend dead_cells [[find_object Inst [lindex $record 1]] getName]
        }
    }
}

# Every net that the patch changed keeps exactly one driver, and none is a clock net. A net left
# without loads is only reported, as it may belong to a dead cell.
set patch_nets [changed_nets $start_pins]
foreach net $patch_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
        incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "ECO patch: net [$net getName] has $drivers drivers after the edits"
    }
    if {$loads == 0} {
        puts "ECO: net [$net getName] has no load after the edits"
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "ECO patch: clock net [$net getName] is changed"
    }
}
puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $patch_nets] nets changed"

# PLACEMENT IN FILL
# A new cell takes the place of fill or decap cells: the nearest run of them in one row to the
# centre of the pins that drive its inputs. It is set flush with one end of a filler, so that
# few fillers are taken out. No other cell moves.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient] [$row getSpacing]]
}

proc row_at {x y} {
    foreach row [dict get $::rows $y] {
        lassign $row start end
        if {$x >= $start && $x < $end} {
            return $row
        }
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fanin_centre {cell} {
    set points {}
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] isPlaced]} {
                lappend points [centre [$driver getInst]]
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    # Driven only by cells without a place, a cell goes next to its loads.
    if {![llength $points]} {
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getInst] isPlaced]} {
                    lappend points [centre [$load getInst]]
                }
            }
        }
    }
    if {![llength $points]} {
        error "ECO: [$cell getName] has no placed driver or load to go next to"
    }
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

# Runs of abutting fillers, each within one row, as {y start end fillers}
proc filler_runs {} {
    set spans {}
    foreach inst [$::block getInsts] {
        if {[is_filler $inst]} {
            set box [$inst getBBox]
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set runs {}
    foreach y [lsort -integer [dict keys $spans]] {
        set run {}
        foreach span [lsort -integer -index 0 [dict get $spans $y]] {
            lassign $span start end inst
            if {[llength $run] && $start == [lindex $run 2] && [row_at $start $y] eq [row_at [lindex $run 1] $y]} {
                lset run 2 $end
                lset run 3 [concat [lindex $run 3] [list $inst]]
            } else {
                if {[llength $run]} {
                    lappend runs $run
                }
                set run [list $y $start $end [list $inst]]
            }
        }
        lappend runs $run
    }
    return $runs
}

# The router moves a clock wire that runs over a new cell's pins on Metal2, so a new cell keeps
# a site clear of the clock wires on Metal1 and Metal2. Their spans are kept by row.
proc clock_spans {} {
    set row_pitch [expr {round($::row_height * $::dbu)}]
    set first_row [lindex [lsort -integer [dict keys $::rows]] 0]
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set spans {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        $shape_iterator begin [$net getWire]
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} continue
            set low [expr {([$shape yMin] - $first_row) / $row_pitch}]
            set high [expr {([$shape yMax] - $first_row) / $row_pitch}]
            for {set row $low} {$row <= $high} {incr row} {
                dict lappend spans [expr {$first_row + $row * $row_pitch}] [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    return $spans
}

proc clear_of_clocks {spans x y width} {
    set clearance [expr {round($::site_width * $::dbu)}]
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            lassign $span start end
            if {$end > $x - $clearance && $start < $x + $width + $clearance} {
                return 0
            }
        }
    }
    return 1
}

set fillers_removed {}
proc place_in_fill {cell} {
    lassign [fanin_centre $cell] centre_x centre_y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set clocks [clock_spans]
    set best {}
    foreach run [filler_runs] {
        lassign $run y start end fillers
        if {$end - $start < $width} continue
        set distance_y [expr {abs($y + $height / 2 - $centre_y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        foreach filler $fillers {
            set box [$filler getBBox]
            foreach x [list [$box xMin] [expr {[$box xMax] - $width}]] {
                if {$x < $start || $x + $width > $end} continue
                set distance [expr {abs($x + $width / 2 - $centre_x) + $distance_y}]
                if {(![llength $best] || $distance < [lindex $best 0]) && [clear_of_clocks $clocks $x $y $width]} {
                    set best [list $distance $x $y $fillers]
                }
            }
        }
    }
    if {![llength $best]} {
        error "ECO: no run of fillers is wide enough for [$cell getName]"
    }
    lassign $best distance x y fillers
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            lappend ::fillers_removed [list [$filler getName] [[$filler getMaster] getName] [$filler getLocation]]
            odb::dbInst_destroy $filler
        }
    }
    lassign [row_at $x $y] row_start row_end orient site
    if {($x - $row_start) % $site != 0 || $x + $width > $row_end} {
        error "ECO: [$cell getName] at $x $y is off the site grid of its row"
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "ECO: %s (%s) at %s %s, %.1f um from its fan-in" [$cell getName] \
        [[$cell getMaster] getName] [microns $x] [microns $y] [expr {double($distance) / $::dbu}]]
}

# A new cell driven by other new cells waits until they are placed.
proc drivers_placed {cell} {
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && ![[$driver getInst] isPlaced]} {
                return 0
            }
        }
    }
    return 1
}

set waiting $new_cells
while {[llength $waiting]} {
    set cell [lindex $waiting 0]
    foreach candidate $waiting {
        if {[drivers_placed $candidate]} {
            set cell $candidate
            break
        }
    }
    set waiting [lsearch -all -inline -not -exact $waiting $cell]
    place_in_fill $cell
}

# Leftover gaps are filled before routing, so that the router sees the final cells.
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect

# ROUTING
# Wires of nets whose pins changed or whose cells were placed are taken up and routed again.
proc route_changes {pins_before} {
    set rerouted {}
    foreach net [changed_nets $pins_before] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
    puts "ECO: wires of [llength $rerouted] nets taken up"
    global_route -end_incremental
    global_connect
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $::reports/eco1_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    return $rerouted
}

set rerouted [route_changes $start_pins]

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules -for_timing
set slack_after [path_slack [net_pins [changed_nets $start_pins]]]

# LOCAL REPAIR
# The resizer finds no room for hold cells in the filled rows, and it reroutes nets beyond the
# change, so misses on the changed paths are repaired by hand. A new cell on a late path takes
# the next drive strength, and a load of a changed net on an early path gets a delay cell in
# front of it. Both take fill space as above. A late path that passes no new cell is left to the
# error at the end. The repairs are chosen on the extracted wires, before the edits turn timing
# over to estimates.
proc missing {slacks delay} {
    dict for {scene pair} $slacks {
        set slack [dict get $pair $delay]
        if {$slack ne "" && $slack < 0} {
            return 1
        }
    }
    return 0
}

set missed [misses $slack_after]
set repairs {}
if {[llength $missed]} {
    puts "ECO: paths through the change miss ([join $missed {, }]), repaired locally"
    set late_cells {}
    foreach cell $new_cells {
        set outputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs "[$cell getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[missing [path_slack $outputs] max]} {
            lappend late_cells $cell
        }
    }
    set early_pins {}
    foreach net [changed_nets $start_pins] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [missing [path_slack "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] min]} {
                lappend early_pins $iterm
            }
        }
    }

    estimate_parasitics -placement
    set repair_pins [pin_snapshot]
    global_route -start_incremental

    foreach cell $late_cells {
        regexp {^(.*_)(\d+)$} [[$cell getMaster] getName] -> stem drive
        set stronger NULL
        foreach size {2 4 8 16} {
            if {$size > $drive && $stronger eq "NULL"} {
                set stronger [$db findMaster $stem$size]
            }
        }
        if {$stronger eq "NULL"} {
            error "ECO: [$cell getName] misses setup and has no stronger size"
        }
        lappend repairs "[$cell getName] [[$cell getMaster] getName] -> [$stronger getName]"
        $cell swapMaster $stronger
        $cell setPlacementStatus NONE
        place_in_fill $cell
    }

    set hold_master [$db findMaster sg13g2_dlygate4sd3_1]
    set index 0
    foreach iterm $early_pins {
        incr index
        set delayed [odb::dbNet_create $block eco1_hold_net_$index]
        set cell [odb::dbInst_create $block $hold_master eco1_hold_$index]
        [$cell findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $delayed
        [$cell findITerm X] connect $delayed
        lappend repairs "[$cell getName] [$hold_master getName] before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        place_in_fill $cell
    }

    filler_placement -prefix ECO1_REPAIR_FILL_ $fill_cells
    global_connect
    set rerouted [lsort -unique [concat $rerouted [route_changes $repair_pins]]]
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set slack_after [path_slack [net_pins [changed_nets $start_pins]]]
    set missed [misses $slack_after]
}
set antennas [check_antennas -report_file $reports/eco1_antennas.rpt]
report_slack_summary $reports/eco1_after.rpt

# REPORTS
set touched_pins [net_pins [changed_nets $start_pins]]
set cell_pins {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![is_filler $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend cell_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
set slack_cells [path_slack $cell_pins]
set file [open $reports/eco1_slack.rpt w]
puts $file "Worst slack in ns on the paths through the changed nets ([llength $touched_pins] pins) and through the new cells"
puts $file "Before the ECO, the same nets carried the release's pins alone."
puts $file [format "%-14s %9s %9s %9s %9s %9s %9s" scene "setup was" setup "hold was" hold "new setup" "new hold"]
dict for {scene after} $slack_after {
    set before [dict get $slack_before $scene]
    set cells [dict get $slack_cells $scene]
    puts $file [format "%-14s %9s %9s %9s %9s %9s %9s" $scene [dict get $before max] [dict get $after max] \
        [dict get $before min] [dict get $after min] [dict get $cells max] [dict get $cells min]]
}
puts $file "\nlocal repairs: [llength $repairs]"
foreach repair $repairs {
    puts $file "  $repair"
}
puts $file "misses left: [llength $missed] $missed"
close $file

close [open $reports/eco1_paths.rpt w]
foreach scene [dict keys $slack_after] {
    foreach delay {max min} {
        report_checks -through [get_pins $touched_pins] -path_delay $delay -scene $scene -group_path_count 3 \
            -fields {fanout cap slew} -digits 3 >> $reports/eco1_paths.rpt
    }
}

# Cells added and removed
set file [open $reports/eco1_cells.rpt w]
puts $file [format "%-24s %-22s %10s %10s %6s" added master x y orient]
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] || [is_filler $inst]} continue
    puts $file [format "%-24s %-22s %10s %10s %6s" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] { microns $value }] [$inst getOrient]]
}
puts $file "\nremoved by the patch: [llength $removed_cells]"
foreach cell $removed_cells {
    puts $file [format "%-24s %-22s %10s %10s" [lindex $cell 0] [lindex $cell 1] {*}[lmap value [lindex $cell 2] { microns $value }]]
}
puts $file "dead cells named by the patch and left in place: [llength $dead_cells] $dead_cells"
close $file

# Fill and decap taken out and put back
set fillers_added {}
set decap_counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance $master]} {
        dict incr decap_counts $master
    }
    if {[is_filler $inst] && ![dict exists $start_places [$inst getName]]} {
        lappend fillers_added [list [$inst getName] $master [$inst getLocation]]
    }
}
# Fillers of the ECO's own that a repair took out again count in neither list.
set fillers_removed [lsearch -all -inline -regexp -not $fillers_removed {^ECO1_}]
set file [open $reports/eco1_fill.rpt w]
foreach {title cells} [list removed $fillers_removed "added back" $fillers_added] {
    set capacitance 0.0
    foreach cell $cells {
        if {[dict exists $decap_capacitance [lindex $cell 1]]} {
            set capacitance [expr {$capacitance + [dict get $decap_capacitance [lindex $cell 1]]}]
        }
    }
    puts $file [format "%s: %d cells, %.4f pF of decap" $title [llength $cells] $capacitance]
    foreach cell $cells {
        puts $file [format "  %-24s %-16s %10s %10s" [lindex $cell 0] [lindex $cell 1] {*}[lmap value [lindex $cell 2] { microns $value }]]
    }
}
set total 0.0
puts $file "\ndecap after the ECO"
dict for {master count} $decap_counts {
    set total [expr {$total + $count * [dict get $decap_capacitance $master]}]
    puts $file [format "%-16s %7d" $master $count]
}
puts $file [format "%-16s %7.0f pF" total $total]
close $file
puts [format "Decap: %.0f pF in %d cells, %d fillers taken out and %d put back" $total \
    [tcl::mathop::+ {*}[dict values $decap_counts]] [llength $fillers_removed] [llength $fillers_added]]

# Start cells that moved, and wires that the router changed on nets it was not asked to route
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
        lappend moved "$name $place -> [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
}
set file [open $reports/eco1_moved.rpt w]
puts $file "start cells moved, turned or resized: [llength $moved]"
foreach line $moved {
    puts $file "  $line"
}
close $file

set end_wires [wire_snapshot]
set disturbed {}
set clock_disturbed {}
dict for {name signature} $start_wires {
    if {$name in $rerouted} continue
    if {![dict exists $end_wires $name] || [dict get $end_wires $name] ne $signature} {
        lappend disturbed $name
        if {[[$block findNet $name] getSigType] eq "CLOCK"} {
            lappend clock_disturbed $name
        }
    }
}
set violations 0
set drc [open $reports/eco1_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
set file [open $reports/eco1_nets.rpt w]
puts $file "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    puts $file "  $name"
}
puts $file "other nets whose wires the router changed: [llength $disturbed], clock nets among them: [llength $clock_disturbed]"
foreach name $disturbed {
    puts $file "  $name[expr {$name in $clock_disturbed ? " (clock)" : ""}]"
}
puts $file "router violations: $violations"
puts $file "antenna violations: $antennas"
close $file
puts "ECO: [llength $rerouted] nets rerouted, [llength $disturbed] other nets changed by the router\
    ([llength $clock_disturbed] clock), $violations router violations, $antennas antenna violations,\
    [llength $moved] start cells moved"

if {[llength $moved]} {
    error "ECO: [llength $moved] start cells moved"
}
if {[llength $clock_disturbed]} {
    error "ECO: the router changed the wires of clock nets [join $clock_disturbed {, }]"
}
check_placement
if {[llength $missed]} {
    error "ECO: paths through the change still miss ([join $missed {, }])"
}

write_db $flow_dir/fill.odb
write_def $flow_dir/fill.def
