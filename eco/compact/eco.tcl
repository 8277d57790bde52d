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

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc plain {name} {
    string map {\\ {}} $name
}

# PATCH
# One record a line: the registers with their solutions, then the revision moves
set converter {
import json, sys
patch = json.load(open(sys.argv[1]))
if patch.get("format") != 1:
    sys.exit("patch format %r is not 1" % patch.get("format"))
for register in patch["registers"]:
    print("register", register["register"], register["pin"], register["old_net"], sep="\t")
    for solution in register["solutions"]:
        print("solution", solution["gate"], *[f"{net}\t{int(inverted)}" for net, inverted in
              zip(solution["inputs"], solution["inverted"])], sep="\t")
for move in patch["revision_moves"]:
    print("revision", move["bit"], move["net"], move["from"], move["from_pin"], move["to"], move["to_pin"], sep="\t")
}
set records [lmap line [split [exec python3 -c $converter $::env(ECO_PATCH)] \n] { split $line \t }]

# Names from Verilog are unescaped; the database escapes the brackets of hierarchical names.
proc lookup {kind name} {
    set found {}
    set bare [plain $name]
    foreach form [list $name $bare [string map {[ \\[ ] \\]} $bare]] {
        set object [$::block find$kind $form]
        if {$object ne "NULL" && $object ni $found} {
            lappend found $object
        }
    }
    if {[llength $found] != 1} {
        error "ECO: $kind $name matches [llength $found] objects"
    }
    lindex $found 0
}

set registers {}
set moves {}
foreach record $records {
    switch [lindex $record 0] {
        register {
            lassign $record - name pin old
            set current [list [lookup Inst $name] $pin [lookup Net $old] {}]
            lappend registers $current
        }
        solution {
            set inputs {}
            foreach {net inverted} [lrange $record 2 end] {
                lappend inputs [list [lookup Net $net] $inverted]
            }
            set last [lindex $registers end]
            lset last 3 [concat [lindex $last 3] [list [list [lindex $record 1] $inputs]]]
            lset registers end $last
        }
        revision {
            lassign $record - bit net from from_pin to to_pin
            lappend moves [list $bit [lookup Net $net] [lookup Inst $from] $from_pin [lookup Inst $to] $to_pin]
        }
    }
}
puts "ECO: [llength $registers] registers to patch, [llength $moves] revision bits to move"

# START STATE
proc places {} {
    set result {}
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $result
}

proc connections {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

proc wiring {} {
    set result {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set shapes {}
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            set layer [expr {[$shape isVia] ? "via [[$shape getTechVia] getName]" : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set result [$net getName] [lsort $shapes]
    }
    return $result
}

proc kept {} {
    set result {}
    foreach inst [$::block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend result "cell [$inst getName]"
        }
    }
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch]} {
            lappend result "net [$net getName]"
        }
    }
    lsort $result
}

set start_places [places]
set start_connections [connections]
set start_wiring [wiring]
set start_kept [kept]

# SPARES
# A spare is free while every input hangs on a tie cell and its output drives nothing.
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spares by master, with their group
set spare_masters {mux2 sg13g2_mux2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 \
    or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 inv sg13g2_inv_1}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    if {![regexp "^${spare_prefix}(\[a-z\]+\\d*)_(\\d+)_" $name -> unit group]} {
        error "ECO: spare $name has no unit and group in its name"
    }
    if {[is_free $inst]} {
        dict lappend spares [[$inst getMaster] getName] [list $inst ${unit}_$group]
    }
}

# Free spares of a master, own unit's first and the rest by distance
proc candidates {master unit at} {
    set own {}
    set others {}
    if {![dict exists $::spares $master]} {
        return {}
    }
    foreach entry [dict get $::spares $master] {
        lassign $entry inst group
        set item [list $inst $group [distance [centre $inst] $at]]
        if {[string match ${unit}_* $group]} {
            lappend own $item
        } else {
            lappend others $item
        }
    }
    concat [lsort -integer -index 2 $own] [lsort -integer -index 2 $others]
}

# Shortest reach from a point to a net's present pins
proc reach {net at} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [centre [$iterm getInst]] $at]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            set d [distance [list $x $y] $at]
            if {$best eq "" || $d < $best} {
                set best $d
            }
        }
    }
    expr {$best eq "" ? 0 : $best}
}

proc compare_costs {a b} {
    foreach x $a y $b {
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}

# CHOICE
# Each register takes the solution that its own unit's spares can build, and among those the
# one that keeps the old D net in use (so that no gate of the old term is left without a load)
# and then needs the least new wire. Only where the own unit has no free cell of the kind is the
# nearest other group used.
set used {}
set choices {}
foreach entry $registers {
    lassign $entry register pin old solutions
    if {![regexp {u_slice\\?\[(\d+)\\?\]} [$register getName] -> index]} {
        error "ECO: [$register getName] is in no slice"
    }
    set unit slice$index
    set at [centre $register]
    set best {}
    foreach solution $solutions {
        lassign $solution gate inputs
        set inverters [llength [lsearch -all -index 1 $inputs 1]]
        set gate_cells [lmap item [candidates [dict get $spare_masters $gate] $unit $at] {
            if {[lindex $item 0] in $used} continue
            set item
        }]
        set inv_cells [lmap item [candidates sg13g2_inv_1 $unit $at] {
            if {[lindex $item 0] in $used} continue
            set item
        }]
        if {![llength $gate_cells] || [llength $inv_cells] < $inverters} continue
        lassign [lindex $gate_cells 0] cell group
        set own [string match ${unit}_* $group]
        set spot [centre $cell]
        set wire [distance $spot $at]
        set keeps_old 0
        foreach input $inputs {
            lassign $input net inverted
            incr wire [reach $net $spot]
            if {$net eq $old} {
                set keeps_old 1
            }
        }
        set cost [list [expr {!$own}] [expr {[llength $inputs] + $inverters}] [expr {!$keeps_old}] $wire]
        if {![llength $best] || [compare_costs $cost [lindex $best 0]] < 0} {
            set best [list $cost $gate $inputs $cell $group [lrange $inv_cells 0 [expr {$inverters - 1}]]]
        }
    }
    if {![llength $best]} {
        error "ECO: no free spares build any solution for [$register getName]"
    }
    lassign $best cost gate inputs cell group inverter_cells
    lappend used $cell {*}[lmap item $inverter_cells { lindex $item 0 }]
    lappend choices [list $register $pin $old $gate $inputs $cell $group $inverter_cells $cost $index]
}


# TIMING BEFORE
proc touched_pins {names} {
    set pins {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    lsort -unique $pins
}

proc path_slack {pins} {
    set result {}
    foreach mode $::modes {
        foreach corner $::corners {
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks -through [get_pins $pins] -path_delay $delay -scene ${mode}_$corner -format end -digits 3
                }
                set worst ""
                foreach {- slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set result ${mode}_$corner $delay $worst
            }
        }
    }
    return $result
}

set patch_nets {}
foreach choice $choices {
    lassign $choice register pin old gate inputs
    lappend patch_nets [$old getName] {*}[lmap input $inputs { [lindex $input 0] getName }]
}
foreach move $moves {
    lappend patch_nets [[lindex $move 1] getName]
}
set patch_nets [lsort -unique $patch_nets]
extract_routed
set slack_before [path_slack [touched_pins $patch_nets]]

# EDITS
# Keep attributes are lifted on each cell and net that is rewired and set again afterwards, since
# the database refuses to change a kept cell or net.
global_route -start_incremental
estimate_parasitics -placement

set lifted {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

set gate_pins {mux2 {A0 A1 S} nand2 {A B} nor2 {A B} and2 {A B} or2 {A B} xor2 {A B}}
set used_rows {}
set patch_rows {}
foreach choice $choices {
    lassign $choice register pin old gate inputs cell group inverter_cells cost index
    set spent [list $cell {*}[lmap item $inverter_cells { lindex $item 0 }]]
    foreach inst $spent {
        lift $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lift [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                }
            }
        }
    }
    # Inverted inputs go through the inverters first
    set sources {}
    set next_inverter 0
    foreach input $inputs {
        lassign $input net inverted
        lift $net
        if {$inverted} {
            set inverter [lindex $inverter_cells $next_inverter 0]
            incr next_inverter
            [$inverter findITerm A] connect $net
            set out [output_of $inverter]
            if {[$out getNet] ne "NULL"} {
                $out disconnect
            }
            set net [odb::dbNet_create $block eco_drop_${index}_inv$next_inverter]
            $out connect $net
        }
        lappend sources $net
    }
    foreach pin_name [dict get $gate_pins $gate] net $sources {
        [$cell findITerm $pin_name] connect $net
    }
    set out [output_of $cell]
    if {[$out getNet] ne "NULL"} {
        $out disconnect
    }
    set term [odb::dbNet_create $block eco_drop_$index]
    $out connect $term
    set d [$register findITerm $pin]
    lift $register
    lift $old
    $d disconnect
    $d connect $term
    foreach inst $spent {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend used_rows [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            }
        }
    }
    lassign [centre $cell] x y
    lappend patch_rows [list [plain [$register getName]] [$cell getName] $gate \
        [join [lmap p [dict get $gate_pins $gate] n $sources { format %s=%s $p [plain [$n getName]] }] " "] \
        [plain [$old getName]] [um $x] [um $y] [um [distance [centre $cell] [centre $register]]] \
        [lindex $cost 0] [lindex $cost 3]]
}

# Revision bits: the read net moves from the driving cell to the other cell of its pair, and the
# net that the other cell drove alone goes to the first, so no pin is left without a net.
set revision_rows {}
foreach move $moves {
    lassign $move bit net from from_pin to to_pin
    lift $from
    lift $to
    lift $net
    set from_term [$from findITerm $from_pin]
    set to_term [$to findITerm $to_pin]
    set spare_net [$to_term getNet]
    if {$spare_net ne "NULL"} {
        lift $spare_net
        if {[llength [$spare_net getITerms]] != 1} {
            error "ECO: revision bit $bit: [$to getName] drives other pins"
        }
        $to_term disconnect
    }
    $from_term disconnect
    $to_term connect $net
    if {$spare_net ne "NULL"} {
        $from_term connect $spare_net
    }
    lappend revision_rows [list $bit [plain [$net getName]] [plain [$from getName]] [plain [$to getName]] \
        [[$to getMaster] getName]]
}

foreach object $lifted {
    $object setDoNotTouch 1
}
set end_kept [kept]
if {$end_kept ne $start_kept} {
    error "ECO: keep attributes differ after the edits"
}
puts "ECO: keep attributes lifted on [llength $lifted] cells and nets and set again"

# ROUTING
# Wires of the nets whose pins changed are taken up, and only those are routed again.
set changed {}
set end_connections [connections]
dict for {name pins} $end_connections {
    if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne $pins} {
        lappend changed $name
    }
}
dict for {name pins} $start_connections {
    if {![dict exists $end_connections $name]} {
        error "ECO: net $name was removed"
    }
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: wires of [llength $changed] nets taken up"
global_route -end_incremental
global_connect
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/eco_compact_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set antennas [check_antennas -report_file $reports/eco_compact_antennas.rpt]
global_connect

# TIMING AFTER
extract_routed
set slack_after [path_slack [touched_pins $changed]]
report_slack_summary $reports/eco_compact_after.rpt

# REPORTS
set file [open $reports/eco_spares.txt w]
puts $file "# spare cells used by the ECO: instance pin net"
foreach row $used_rows {
    puts $file [join $row " "]
}
close $file

set file [open $reports/eco_patch.rpt w]
puts $file "Drop term of each port: register, spare, gate, inputs, old D net, spare place (um), spare to register (um), other group, new wire estimate (um)"
foreach row $patch_rows {
    lassign $row register cell gate inputs old x y gap other wire
    puts $file [format "%-42s %-26s %-5s %-70s %-12s %9s %9s %7s %s %s" $register $cell $gate $inputs $old $x $y $gap \
        [expr {$other ? "yes" : "no"}] [um $wire]]
}
puts $file "\nRevision bits moved: bit, read net, from, to, master of the new driver"
foreach row $revision_rows {
    puts $file [join $row "  "]
}
close $file

set file [open $reports/eco_slack.rpt w]
puts $file "Worst slack in ns over the paths through the changed nets, before and after the ECO"
puts $file [format "%-14s %9s %9s %9s %9s" scene "setup was" setup "hold was" hold]
dict for {scene after} $slack_after {
    set before [dict get $slack_before $scene]
    puts $file [format "%-14s %9s %9s %9s %9s" $scene [dict get $before max] [dict get $after max] \
        [dict get $before min] [dict get $after min]]
}
close $file

# Start cells added, removed, moved or resized, and wires the router changed beyond the patch
set end_places [places]
set moved {}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $end_places $name] ne $place} {
        lappend moved "$name $place -> [dict get $end_places $name]"
    }
}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend moved "$name added"
    }
}
set end_wiring [wiring]
set disturbed {}
set clocks {}
set layers {}
dict for {name shapes} $end_wiring {
    set before [expr {[dict exists $start_wiring $name] ? [dict get $start_wiring $name] : {}}]
    if {$before eq $shapes} continue
    foreach shape [concat $before $shapes] {
        if {($shape ni $before) || ($shape ni $shapes)} {
            dict incr layers [lindex $shape 0]
        }
    }
    if {$name in $changed} continue
    lappend disturbed $name
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        lappend clocks $name
    }
}
set violations 0
set drc [open $reports/eco_compact_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
set file [open $reports/eco_nets.rpt w]
puts $file "nets rerouted: [llength $changed]"
foreach name [lsort $changed] {
    puts $file "  [plain $name]"
}
puts $file "other nets whose wires the router changed: [llength $disturbed], clock nets among them: [llength $clocks]"
foreach name [lsort $disturbed] {
    puts $file "  [plain $name][expr {$name in $clocks ? " (clock)" : ""}]"
}
puts $file "wire and via shapes changed by layer:"
foreach layer [lsort [dict keys $layers]] {
    puts $file "  $layer [dict get $layers $layer]"
}
puts $file "start cells added, removed, moved or resized: [llength $moved]"
foreach line $moved {
    puts $file "  $line"
}
puts $file "router violations: $violations"
puts $file "antenna violations: $antennas"
close $file
puts "ECO: [llength $choices] spare gates wired, [llength $moves] revision bits moved, [llength $changed] nets\
    rerouted, [llength $disturbed] other nets changed by the router ([llength $clocks] clock), layers changed:\
    [lsort [dict keys $layers]], $violations router violations, $antennas antenna violations, [llength $moved] cells\
    added, removed or moved"

if {[llength $moved]} {
    error "ECO: [llength $moved] start cells added, removed, moved or resized"
}
if {$violations || $antennas} {
    error "ECO: $violations router violations and $antennas antenna violations"
}
check_placement

write_db $flow_dir/fill.odb
write_def $flow_dir/fill.def
