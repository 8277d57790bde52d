# The buffer-read exceptions of a layout (EXCEPTIONS_DB, the release's final database by default):
# every A_DOUT pin that the constraints name drives only read-register data pins, and every such
# endpoint is timed over two cycles in func and not at all in capture.
source flow/settings.tcl
if {[info exists ::env(EXCEPTIONS_SDC_DIR)]} {
    set sdc_dir $::env(EXCEPTIONS_SDC_DIR)
}
set database [expr {[info exists ::env(EXCEPTIONS_DB)] ? $::env(EXCEPTIONS_DB) : "$flow_dir/final.odb"}]
read_db $database
read_scenes
reread_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set faults 0

# STRUCTURE
# Each pin's loads are followed through repair buffers and delay cells, and antenna diodes are
# passed over.
proc loads_behind {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master getName] eq $::antenna_diode} continue
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_behind [$output getNet]]
                }
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

set pins [get_pins {*.g_buffer_4096.u_buffer.u_macro/A_DOUT[*]}]
set endpoints {}
set driven 0
foreach pin $pins {
    set name [get_full_name $pin]
    regexp {^(.*)/(A_DOUT\[\d+\])$} $name -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [loads_behind $net]
    if {[llength $loads]} {
        incr driven
    }
    foreach load $loads {
        set load_name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {![string match {*.read_data\[*/D} $load_name]} {
            puts "FAULT: $name reaches $load_name, which is no read register's data pin"
            incr faults
        } else {
            lappend endpoints $load_name
        }
    }
}
puts [format "A_DOUT pins named %d, %d with a load, %d read-register endpoints" [llength $pins] $driven [llength $endpoints]]
if {[llength $endpoints] == 0} {
    puts "FAULT: no buffer read endpoint found"
    incr faults
}

# TIMING
set period 10.0
set two_cycle 0
set untimed 0
foreach endpoint $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    set func [find_timing_paths -to $pin -path_delay max -scene func_slow]
    if {![llength $func]} {
        puts "FAULT: $endpoint is not timed in func"
        incr faults
    } elseif {[get_property [lindex $func 0] required] > 1.5 * $period} {
        incr two_cycle
    } else {
        puts [format "FAULT: %s is required at %.3f ns in func, within one cycle" $endpoint [get_property [lindex $func 0] required]]
        incr faults
    }
    if {[llength [find_timing_paths -to $pin -path_delay max -scene capture_slow]]} {
        puts "FAULT: $endpoint is timed in capture"
        incr faults
    } else {
        incr untimed
    }
}
puts "func: $two_cycle of [llength $endpoints] endpoints timed over two cycles; capture: $untimed untimed"
puts [expr {$faults ? "EXCEPTIONS FAIL ($faults)" : "EXCEPTIONS PASS"}]
if {$faults} {
    error "the buffer-read exceptions do not match their paths"
}
