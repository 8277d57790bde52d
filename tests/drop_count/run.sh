#!/bin/bash
# usage: tests/drop_count/run.sh NETLIST|rtl [CASE...]
set -uo pipefail
design=${1:-}
[ "$design" = rtl ] || design=${1:+$(realpath -m "$1")}
mode=netlist
[ "$design" = rtl ] && mode=rtl
shift
cases=${*:-burst full_buffer clear fct_drop}
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/drop_count_test/$mode}")
export DESIGN
DESIGN=$(realpath -m "${DESIGN:-$(dirname "$0")/../../design_compact_eco1.json}")
cd "$(dirname "$0")/../.."
test_name="drop count ($mode)"
source tests/netlist/common.sh

# Every way out ends on one verdict line, which the sign-off's fault run looks for.
trap 'status=$?; if [ $status -eq 0 ]; then echo "DROP COUNT PASS ($mode, $cases)"; else echo "DROP COUNT FAIL ($mode, $cases)"; fi' EXIT

# The buffer depth from the bench defines of the design description, 1024 where none is given
depth=$(python3 -c 'import json, sys
print(" ".join(d for d in json.load(open(sys.argv[1]))["bench"]["defines"] if d.startswith("BUFFER_DEPTH=")))' \
    "$DESIGN") || fail "bench defines of $DESIGN"
write_defines $depth
if [ "$mode" = rtl ]; then
    prepare_rtl_run
else
    prepare_netlist_run "$design"
fi

# Each case runs from its own reset.
failed=0
for name in $cases; do
    log="$SIM_BUILD/case_$name.log"
    tools/sim_netlist.sh tests/drop_count/files.f "$log" "+case=$name" < /dev/null
    status=$?
    (test_name="$test_name, case $name"; finish_run $status "$log" "DROP COUNT") || failed=1
done
exit $failed
