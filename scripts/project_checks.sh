#!/bin/bash
# usage: scripts/project_checks.sh KEY...
# Runs the project's own checks on the final layout and netlist. A failed check whose key is a
# row of signoff/pending is a listed miss; a listed key whose check passes is a stale row.
set -uo pipefail
cd "$(dirname "$0")/.."
flow=${FLOW_DIR:-build/flow}
out=${PROJECT_OUT:-build/signoff/project}
pending=signoff/pending
mkdir -p "$out"

# CHECKS
# PROJECT_MAKE_OLD names layout files that make must take as up to date, for a layout that its
# rules here would otherwise rebuild (an ECO's).
make_args=(--no-print-directory)
for file in ${PROJECT_MAKE_OLD:-}; do
    make_args+=(-o "$file")
done

run_check() {
    case $1 in
        clock_figures)       make "${make_args[@]}" clock-figures ;;
        layout_check)        make "${make_args[@]}" check-floorplan check-layout ;;
        layout_check_routed) make "${make_args[@]}" check-layout ;;
        scan_flush)          make "${make_args[@]}" scan-sim SCAN_NETLIST="$flow/final.v" ;;
        clock_controllers)   make "${make_args[@]}" occ-sim SIM_NETLIST="$flow/final.v" ;;
        four_state)          make "${make_args[@]}" xprop-sim SIM_NETLIST="$flow/final.v" ;;
        reset_ports)         make "${make_args[@]}" reset-test RESET_DESIGN="$flow/final.v" ;;
        grade_reset_ports)   make "${make_args[@]}" grade-reset-test RESET_DESIGN="$flow/final.v" ;;
        lp_reset_ports)      make "${make_args[@]}" lp-reset-test RESET_DESIGN="$flow/final.v" ;;
        port_arrivals)       make "${make_args[@]}" lp-port-arrivals ;;
        power_breakdown)     make "${make_args[@]}" lp-power-breakdown ;;
        release_floorplan)   make "${make_args[@]}" release-floorplan-check ;;
        fix1_floorplan)      make "${make_args[@]}" fix1-floorplan-check ;;
        fix1_port_arrivals)  make "${make_args[@]}" fix1-port-arrivals ;;
        core_latency)        make "${make_args[@]}" core-test ;;
        compact_floorplan)   make "${make_args[@]}" compact-floorplan-check ;;
        compact_reset_ports) make "${make_args[@]}" compact-reset-test RESET_DESIGN="$flow/final.v" ;;
        compact_power_breakdown) make "${make_args[@]}" compact-power-breakdown ;;
        revision_cells)      make "${make_args[@]}" compact-revision-test REVISION_NETLIST="$flow/final.v" ;;
        spare_cells)         make "${make_args[@]}" compact-spares SPARES_DB="$flow/final.odb" ;;
        compact_eco_floorplan)   make "${make_args[@]}" compact-eco-floorplan-check ;;
        compact_eco_reset_ports) make "${make_args[@]}" compact-eco-reset-test RESET_DESIGN="$flow/final.v" ;;
        compact_eco_power_breakdown) make "${make_args[@]}" compact-eco-power-breakdown ;;
        compact_eco_drop_count)  make "${make_args[@]}" compact-eco-count-test COUNT_NETLIST="$flow/final.v" ;;
        deep_floorplan)      make "${make_args[@]}" deep-floorplan-check ;;
        deep_reset_ports)    make "${make_args[@]}" deep-reset-test RESET_DESIGN="$flow/final.v" ;;
        deep_power_breakdown) make "${make_args[@]}" deep-power-breakdown ;;
        deep_spare_cells)    make "${make_args[@]}" deep-spares ;;
        deep_revision_cells) make "${make_args[@]}" deep-revision-test ;;
        deep_exceptions)     make "${make_args[@]}" deep-exceptions ;;
        deep_netlist_cases)  make "${make_args[@]}" deep-netlist-tests NETLIST="$flow/final.v" ;;
        *)                   echo "no check named $1"; return 2 ;;
    esac
}

[ $# -gt 0 ] || { echo "project checks: none named"; exit 2; }
[ -f "$flow/final.v" ] && [ -f "$flow/final.odb" ] || { echo "project checks: no final layout in $flow"; exit 2; }

# RESULTS
faults=0
summary=$out/summary.txt
: > "$summary"
for key in "$@"; do
    run_check "$key" > "$out/$key.log" 2>&1
    status=$?
    listed=0
    grep -qE "^$key[[:space:]]" "$pending" 2>/dev/null && listed=1
    if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
        verdict=PASS
    elif [ $status -eq 0 ]; then
        verdict="FAIL (stale row in $pending)"
        faults=$((faults + 1))
    elif [ $listed -eq 1 ]; then
        verdict="MISS (listed in $pending)"
    else
        verdict=FAIL
        faults=$((faults + 1))
    fi
    printf '%-18s %s\n' "$key" "$verdict" | tee -a "$summary"
    [ $status -eq 0 ] || tail -5 "$out/$key.log" | sed 's/^/    /' | tee -a "$summary"
done

if [ $faults -gt 0 ]; then
    echo "PROJECT CHECKS FAIL ($faults)" | tee -a "$summary"
    exit 1
fi
echo "PROJECT CHECKS PASS" | tee -a "$summary"
