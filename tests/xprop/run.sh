#!/bin/bash
# usage: tests/xprop/run.sh NETLIST|rtl
set -uo pipefail
netlist=${1:-}
[ "$netlist" = rtl ] || netlist=${1:+$(realpath -m "$1")}
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/netlist_sims/xprop}")
cd "$(dirname "$0")/../.."
test_name=xprop
source tests/netlist/common.sh

write_defines
if [ "${1:-}" = rtl ]; then
    prepare_rtl_run
else
    prepare_netlist_run "$netlist"
fi
tools/sim_netlist.sh tests/xprop/files.f "$SIM_BUILD/sim.log"
finish_run $? "$SIM_BUILD/sim.log" XPROP
