#!/bin/bash
# usage: tests/reset_tables/run.sh rtl
set -uo pipefail
SIM_BUILD=$(realpath -m "${SIM_BUILD:-$(dirname "$0")/../../build/reset_tables_test/rtl}")
export DESIGN
DESIGN=$(realpath -m "${DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
test_name="reset tables (rtl)"
source tests/netlist/common.sh

# The pin monitor names the two table macros by their RTL hierarchy, which a flat netlist does
# not keep.
[ "${1:-}" = rtl ] || fail "runs on the RTL only, and was given '${1:-}' instead of rtl"

# The expected ID and the grade figures from the bench defines of the design description
defines=$(python3 -c 'import json, sys
print(" ".join(d for d in json.load(open(sys.argv[1]))["bench"]["defines"]
               if d.startswith(("GRADE_", "EXPECTED_ID=", "BUFFER_DEPTH="))))' \
    "$DESIGN") || fail "bench defines of $DESIGN"
[[ " $defines" == *" EXPECTED_ID="* ]] || fail "no expected ID in $DESIGN"
write_defines $defines

prepare_rtl_run
tools/sim_netlist.sh tests/reset_tables/files.f "$SIM_BUILD/sim.log"
status=$?
grep -E "^SWEEP [^:]+: [0-9]+ falls" "$SIM_BUILD/sim.log" | sed "s/^SWEEP /$test_name: /"
grep -m 3 "^PIN " "$SIM_BUILD/sim.log" | sed "s/^/$test_name: /"
finish_run $status "$SIM_BUILD/sim.log" "RESET TABLES"
