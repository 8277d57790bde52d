#!/bin/bash
# usage: tests/deep/run.sh NETLIST|rtl [CASE...]
set -uo pipefail
design=${1:-}
[ "$design" = rtl ] || design=${1:+$(realpath -m "$1")}
mode=netlist
[ "$design" = rtl ] && mode=rtl
shift
cases=${*:-whole_4089 over_4098 upsets wrap drop_4096 credit latency}
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/deep/tb/cases_$mode}")
export DESIGN
DESIGN=$(realpath -m "${DESIGN:-$(dirname "$0")/../../design_deep.json}")
cd "$(dirname "$0")/../.."
test_name="deep buffer ($mode)"
source tests/netlist/common.sh

trap 'status=$?; if [ $status -eq 0 ]; then echo "DEEP BUFFER PASS ($mode, $cases)"; else echo "DEEP BUFFER FAIL ($mode, $cases)"; fi' EXIT

# Grade figures, buffer depth and two-cycle read from the bench defines
defines=$(python3 -c 'import json, sys
print(" ".join(d for d in json.load(open(sys.argv[1]))["bench"]["defines"]
               if d.startswith(("GRADE_", "BUFFER_DEPTH="))))' "$DESIGN") || fail "bench defines of $DESIGN"
[[ " $defines" == *" BUFFER_DEPTH="* ]] || fail "no BUFFER_DEPTH in the bench defines of $DESIGN"
write_defines $defines
# A netlist is copied once, because the layout may write it again while the cases run.
if [ "$mode" = rtl ]; then
    prepare_rtl_run
else
    [ -f "$design" ] || fail "netlist $design not found"
    mkdir -p "$SIM_BUILD"
    cp "$design" "$SIM_BUILD/netlist.v" || fail "copy of $design"
    prepare_netlist_run "$SIM_BUILD/netlist.v"
fi

# Each case runs from its own reset.
failed=0
for name in $cases; do
    log="$SIM_BUILD/case_$name.log"
    tools/sim_netlist.sh tests/deep/files.f "$log" "+case=$name" < /dev/null
    status=$?
    (test_name="$test_name, case $name"; finish_run $status "$log" DEEP) || failed=1
done
exit $failed
