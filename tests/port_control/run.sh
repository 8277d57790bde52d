#!/bin/bash
# usage: tests/port_control/run.sh NETLIST|rtl
set -uo pipefail
design=${1:-rtl}
[ "$design" = rtl ] || design=$(realpath -m "$design")
mode=netlist
[ "$design" = rtl ] && mode=rtl
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/port_control_test/$mode}")
export DESIGN
DESIGN=$(realpath -m "${DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
test_name="port control ($mode)"
source tests/netlist/common.sh

write_defines
if [ "$mode" = rtl ]; then
    prepare_rtl_run
else
    prepare_netlist_run "$design"
fi
tools/sim_netlist.sh tests/port_control/files.f "$SIM_BUILD/sim.log"
finish_run $? "$SIM_BUILD/sim.log" "PORT CONTROL"
