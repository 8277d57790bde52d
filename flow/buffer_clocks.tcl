# New cells take a plain name from the instance that they serve, since brackets and dots in a
# flat name read as a bus and a hierarchy in the parasitics files.
proc cell_base {inst} {
    string map {. _ [ _ ] {} \\ {}} [$inst getName]
}

proc sta_pin {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [plain [$inst getName]]]/$pin
}

# Registers that an instance's outputs reach through buffers
proc read_registers {inst pattern} {
    set registers {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set load [$sink getInst]
            if {[$load findITerm CLK] ne "NULL"} {
                lappend registers $load
            } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    lsort -unique $registers
}

proc clock_arrivals {registers} {
    lmap register $registers { lindex [late_arrival [sta_pin $register CLK] func_slow] 1 }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_pin_arrival {inst} {
    lindex [late_arrival [sta_pin $inst A_CLK] func_slow] 1
}

proc latest_register {} {
    tcl::mathfunc::max {*}[lmap pin [dict get [lindex [tree_members] 0] clk_sys] {
        lindex [late_arrival $pin func_slow] 1 }]
}
