#!/bin/bash
# usage: tests/occ/run.sh NETLIST
set -uo pipefail
netlist=${1:+$(realpath -m "$1")}
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/netlist_sims/occ}")
cd "$(dirname "$0")/../.."
test_name=occ
source tests/netlist/common.sh

write_defines
prepare_netlist_run "$netlist"
python3 tests/occ/clock_samples.py "$NETLIST" "$SIM_BUILD/clock_samples.svh" > /dev/null \
    || fail "clock pin samples"

tools/sim_netlist.sh tests/occ/files.f "$SIM_BUILD/sim.log"
finish_run $? "$SIM_BUILD/sim.log" OCC
