source $::env(FLOW_SCRIPT)

# Under --no-guess a stage ends on the checks named here. Timing and limits are judged by the
# stages' own reports and by sign-off, so that a layout with misses still reaches GDS.
switch [file rootname [file tail $::env(FLOW_SCRIPT)]] {
    place {
        check_run timed
    }
    timing_report - check_exceptions {
        check_run clocked
    }
    detail {
        check_run {placement power_grid timed}
    }
    scan_stitch {
        check_run {placement power_grid}
    }
    cts {
        check_run {placement power_grid clocked}
    }
    route_global {
        check_run {placement power_grid clocked}
    }
    route_detail - eco - eco1 - fill - final {
        check_run {placement power_grid routed}
    }
}
