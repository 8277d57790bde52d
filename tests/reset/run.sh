#!/bin/bash
# usage: tests/reset/run.sh NETLIST|rtl
set -uo pipefail
design=${1:-}
[ "$design" = rtl ] || design=${1:+$(realpath -m "$1")}
mode=netlist
[ "$design" = rtl ] && mode=rtl
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/reset_test/$mode}")
export DESIGN
DESIGN=$(realpath -m "${DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
test_name="reset ($mode)"
source tests/netlist/common.sh

# Grade figures, the expected ID and the buffer depth from the bench defines of the design
# description
defines=$(python3 -c 'import json, sys
print(" ".join(d for d in json.load(open(sys.argv[1]))["bench"]["defines"]
               if d.startswith(("GRADE_", "EXPECTED_ID=", "BUFFER_DEPTH="))))' \
    "$DESIGN") || fail "bench defines of $DESIGN"
[[ " $defines" == *" GRADE_"* && " $defines" == *" EXPECTED_ID="* ]] || fail "no grade figures or expected ID in $DESIGN"
write_defines $defines

if [ "$mode" = rtl ]; then
    prepare_rtl_run
else
    prepare_netlist_run "$design"
fi
tools/sim_netlist.sh tests/reset/files.f "$SIM_BUILD/sim.log"
finish_run $? "$SIM_BUILD/sim.log" RESET
