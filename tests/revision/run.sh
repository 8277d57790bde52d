#!/bin/bash
# usage: tests/revision/run.sh [NETLIST]
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=$(realpath -m "${1:-build/compact/flow/synth.v}")
build=$(realpath -m "${REVISION_BUILD:-build/revision_test}")
test_name=revision
source tests/netlist/common.sh

# The revision that the design description reads (release 1.4's by default), and the bits whose
# read wires each case moves to the other cell of their pair
ID_HIGH=0x525357
REVISION=${REVISION:-0x01}
CASES=${REVISION_CASES:-"none 0 1 2 3 4 5 6 7 0,1,2,3,4,5,6,7"}
[[ $REVISION =~ ^0[xX][0-9a-fA-F]{1,2}$ ]] || fail "revision $REVISION is no byte in hex (0x02)"
[ -f "$netlist" ] || fail "netlist $netlist not found"

# The netlist is copied once, because the layout may write it again while the cases run.
mkdir -p "$build"
cp "$netlist" "$build/netlist.v" || fail "copy of $netlist"

run_case() {
    local bits=$1
    local mask=0
    local bit
    if [ "$bits" != none ]; then
        for bit in ${bits//,/ }; do
            mask=$((mask | (1 << bit)))
        done
    fi
    local id
    id=$(printf '%06x%02x' "$ID_HIGH" "$((REVISION ^ mask))")
    local name=bits_${bits//,/_}
    test_name="revision (bits $bits moved, ID $id)"
    SIM_BUILD=$build/$name
    rm -rf "$SIM_BUILD" && mkdir -p "$SIM_BUILD"
    python3 tests/revision/move_wires.py "$build/netlist.v" "$SIM_BUILD/netlist.v" "$REVISION" "$bits" \
        || fail "netlist copy"
    write_defines "EXPECTED_REVISION=$((REVISION ^ mask))"
    prepare_netlist_run "$SIM_BUILD/netlist.v"
    tools/sim_netlist.sh tests/revision/files.f "$SIM_BUILD/sim.log"
    finish_run $? "$SIM_BUILD/sim.log" REVISION
}

# Every case runs, so one failure does not hide the others.
failed=""
for bits in $CASES; do
    ( run_case "$bits" ) || failed="$failed $bits"
done
if [ -n "$failed" ]; then
    echo "revision: FAIL (revision $REVISION, cases with bits$failed moved)"
    exit 1
fi
echo "revision: PASS ($netlist read as revision $REVISION, cases: $CASES)"
