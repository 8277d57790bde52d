#!/bin/bash
# usage: tests/reset/run.sh NETLIST|rtl
set -uo pipefail
design=${1:-}
[ "$design" = rtl ] || design=${1:+$(realpath -m "$1")}
mode=netlist
[ "$design" = rtl ] && mode=rtl
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/reset_test/$mode}")
cd "$(dirname "$0")/../.."
test_name="reset ($mode)"
source tests/netlist/common.sh

if [ "$mode" = rtl ]; then
    prepare_rtl_run
else
    prepare_netlist_run "$design"
fi
tools/sim_netlist.sh tests/reset/files.f "$SIM_BUILD/sim.log"
finish_run $? "$SIM_BUILD/sim.log" RESET
