source $::env(FLOW_SCRIPT)

# Under --no-guess a stage ends on the checks named here, since timing and limits are judged
# once the clock tree is built.
switch [file rootname [file tail $::env(FLOW_SCRIPT)]] {
    place {
        check_run timed
    }
    detail {
        check_run {placement power_grid timed}
    }
}
