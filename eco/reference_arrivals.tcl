# One mode at one corner in a session of its own, as sign-off times them
source flow/settings.tcl
set mode $::env(ARRIVALS_MODE)
set corner $::env(ARRIVALS_CORNER)

read_lefs
read_def $::env(ARRIVALS_DEF)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $wire_rc

# The timer sees extracted parasitics only once they are read back
set spef $::env(ARRIVALS_REPORT).spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef

# REFERENCE REGISTERS
# The registers that the mode's SDC views of either layout name as -reference_pin
set pins {}
foreach folder $::env(ARRIVALS_VIEWS) {
    set file [open $folder/berbera_rsw_$mode.sdc]
    foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]] {
        dict set pins $pin 1
    }
    close $file
}
if {![dict size $pins]} {
    error "no reference register in the $mode views of $::env(ARRIVALS_VIEWS)"
}

# ARRIVALS
# The clock's arrival at each register, read as the capture side of the worst path into its D
set report [open $::env(ARRIVALS_REPORT) w]
foreach pin [lsort [dict keys $pins]] {
    # The layout's names escape the brackets of generate blocks
    set data [get_pins -quiet [string map {[ \\[ ] \\]} [file dirname $pin]]/D]
    if {[llength $data] != 1} {
        error "register $pin not found in $::env(ARRIVALS_DEF)"
    }
    sta::redirect_string_begin
    report_checks -to $data -path_delay max -digits 5
    set text [sta::redirect_string_end]
    set delays [regexp -all -inline -line {^\s*([0-9.]+)\s+[0-9.]+\s+clock network delay} $text]
    if {[llength $delays] != 4} {
        error "no capture clock arrival for $pin in $mode at the $corner corner:\n$text"
    }
    puts $report [format "%-8s %-5s %9.5f  %s" $mode $corner [lindex $delays 3] $pin]
}
close $report
file delete $spef
