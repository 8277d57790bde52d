set base $::env(ECO_CHECK_BASE)
set out $::env(ECO_CHECK_DIR)
read_db $base
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in $::base"
    }
    return $inst
}

# Connections of a kept cell can be changed only with dont_touch lifted from the cell and from
# every net that it touches, so each edit lifts it and sets it again, as the ECO stage does.
proc rewire {inst moves} {
    set kept {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend kept $net
        }
    }
    foreach {pin net} $moves {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend kept $net
        }
    }
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach net $kept {
        $net setDoNotTouch 0
    }
    foreach {pin net} $moves {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
    $inst setDoNotTouch $touched
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

# The read wires of a bit go to the other cell of its pair, which hands its own net over.
proc move_bit {bit} {
    set prefix "u_regs.g_revision.u_revision.g_bit\[$bit\].g_pair"
    set tie [find_inst $prefix.u_tie]
    set other [find_inst $prefix.u_other]
    set tie_iterm [output_iterm $tie]
    set other_iterm [output_iterm $other]
    set tie_net [$tie_iterm getNet]
    set other_net [$other_iterm getNet]
    rewire $tie [list [[$tie_iterm getMTerm] getName] NULL]
    rewire $other [list [[$other_iterm getMTerm] getName] $tie_net]
    rewire $tie [list [[$tie_iterm getMTerm] getName] $other_net]
    puts "bit $bit: [$tie_net getName] moved from u_tie to u_other"
}

proc save {name} {
    write_db $::out/$name.odb
    puts "wrote $::out/$name.odb"
}

proc write_list {name lines} {
    set channel [open $::out/$name.txt w]
    puts $channel "# instance pin net"
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

# RELEASE 1.5 REVISION
move_bit 1
save bit_1
move_bit 0
save revision_02

# FUNCTIONAL NET
# The spares go onto the output net of the cell nearest their group, taken from the netlist's
# own signal nets with a load and no port.
set buffer [find_inst spare_slice1_0_buf_2_0]
set gate [find_inst spare_slice1_0_nand2_1_0]
set inverter [find_inst spare_slice1_0_inv_1_0]
set origin [$buffer getBBox]
set best {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [$master isBlock]} continue
    if {[string match sg13g2_tie* [$master getName]] || ![regexp {^_\d+_$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set pins [lmap other [$net getITerms] { [$other getMTerm] getName }]
        if {[llength $pins] < 2 || "CLK" in $pins || "GATE" in $pins} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
}
if {![llength $best]} {
    error "no signal net near [$buffer getName]"
}
set functional [lindex $best 1]

# ONE SPARE USED
# The buffer goes between the net and its first load.
set load {}
foreach iterm [$functional getITerms] {
    if {[$iterm isInputSignal]} {
        set load $iterm
        break
    }
}
set buffered [odb::dbNet_create $block eco_check_buffered]
$load disconnect
$load connect $buffered
rewire $buffer [list A $functional X $buffered]
puts "[$buffer getName] buffers [$functional getName] into [[$load getInst] getName]/[[$load getMTerm] getName]"
save spare_used
write_list spare_used [list "[$buffer getName] A [$functional getName]" "[$buffer getName] X [$buffered getName]"]

# LISTED BUT TIED
# The inverter is listed on the buffered net but left on its tie cell.
write_list spare_tied [list "[$buffer getName] A [$functional getName]" "[$buffer getName] X [$buffered getName]" \
    "[$inverter getName] A [$buffered getName]" "[$inverter getName] Y [$functional getName]"]

# LINE OF TWO NAMES
write_list spare_bad_line [list "[$buffer getName] A [$functional getName]" "[$buffer getName] X [$buffered getName]" \
    "[$inverter getName] A"]

# UNLISTED SPARE WIRED IN
rewire $gate [list A $functional]
puts "[$gate getName]/A moved onto [$functional getName]"
save spare_unlisted
write_list spare_unlisted [list "[$buffer getName] A [$functional getName]" "[$buffer getName] X [$buffered getName]"]

# ONE OF EACH FAULT
# Revision bit 2 gets both cells on its read net, bit 3 neither, and bit 4's read net loses
# dont_touch. Spares of slice 2 are wired in or listed wrongly, one fault to a line or pin.
proc revision_cell {bit role} {
    find_inst "u_regs.g_revision.u_revision.g_bit\[$bit\].g_pair.$role"
}
set read_net [[output_iterm [revision_cell 2 u_tie]] getNet]
rewire [revision_cell 2 u_other] [list [[[output_iterm [revision_cell 2 u_other]] getMTerm] getName] $read_net]
rewire [revision_cell 3 u_tie] [list [[[output_iterm [revision_cell 3 u_tie]] getMTerm] getName] NULL]
[[output_iterm [revision_cell 4 u_tie]] getNet] setDoNotTouch 0

set tied [find_inst spare_slice2_0_inv_1_0]
set undriven_gate [find_inst spare_slice2_0_and2_1_0]
set shorted_gate [find_inst spare_slice2_0_or2_1_0]
set undriven [odb::dbNet_create $block eco_check_undriven]
set unread [odb::dbNet_create $block eco_check_unread]
rewire $undriven_gate [list A $undriven B $buffered X $unread]
rewire $shorted_gate [list A $buffered B $buffered X $functional]
set tie_net [[$tied findITerm A] getNet]
set other_cell [$load getInst]
save faults
write_list faults [list \
    "[$buffer getName] A [$functional getName]" \
    "[$buffer getName] X [$buffered getName]" \
    "[$tied getName] A [$tie_net getName]" \
    "[$tied getName] A [$tie_net getName]" \
    "[$tied getName] Y [$unread getName]" \
    "[$undriven_gate getName] A [$undriven getName]" \
    "[$undriven_gate getName] B [$buffered getName]" \
    "[$undriven_gate getName] X [$unread getName]" \
    "[$shorted_gate getName] A [$buffered getName]" \
    "[$shorted_gate getName] X [$functional getName]" \
    "[$shorted_gate getName] VDD VDD" \
    "spare_slice9_0_inv_1_0 A [$functional getName]" \
    "[$other_cell getName] [[$load getMTerm] getName] [$buffered getName]"]
