#!/bin/bash
# usage: tests/scan/run.sh NETLIST CHAIN_FILE
set -uo pipefail
netlist=${1:+$(realpath -m "$1")}
chain_file=${2:+$(realpath -m "$2")}
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/netlist_sims/scan}")
cd "$(dirname "$0")/../.."
test_name=scan
source tests/netlist/common.sh

[ -n "$chain_file" ] && [ -f "$chain_file" ] || fail "chain file ${chain_file:-unset} not found"
write_defines
prepare_netlist_run "$netlist"

# Structural faults of the chain file are reported, and the flush still runs.
python3 tests/scan/chains.py "$NETLIST" "$chain_file" "$SIM_BUILD/scan_chains.svh" > "$SIM_BUILD/chains.txt"
chain_status=$?
[ $chain_status -le 2 ] && [ -f "$SIM_BUILD/scan_chains.svh" ] || fail "$(tail -1 "$SIM_BUILD/chains.txt")"
sed "s/^/$test_name: /" "$SIM_BUILD/chains.txt"

tools/sim_netlist.sh tests/scan/files.f "$SIM_BUILD/sim.log"
sim_status=$?
if [ $chain_status -ne 0 ]; then
    grep -m 5 "^MISMATCH" "$SIM_BUILD/sim.log" | sed "s/^/$test_name: /"
    fail "faults in the chain file above, flush $(grep -oE '^SCAN (PASS|FAIL)' "$SIM_BUILD/sim.log" || echo 'gave no verdict')"
fi
finish_run $sim_status "$SIM_BUILD/sim.log" SCAN
