#!/bin/bash
# usage: tests/deep/differential.sh
set -uo pipefail
cd "$(dirname "$0")/../.."
test_name="deep differential"
source tests/netlist/common.sh

DESIGN=$(realpath -m "${DESIGN:-design_deep.json}")
REFERENCE_DESIGN=$(realpath -m "${REFERENCE_DESIGN:-design_compact_eco1.json}")
build=$(realpath -m "${DIFF_BUILD:-build/deep/differential}")
seed=${DIFF_SEED:-1}
cycles=${DIFF_CYCLES:-200000}
[[ $seed =~ ^[0-9]+$ ]] || fail "DIFF_SEED $seed is no number"
[[ $cycles =~ ^[0-9]+$ ]] && [ "$cycles" -ge 10000 ] || fail "DIFF_CYCLES $cycles is below 10000 or no number"

# FILE LISTS
# Release 1.5's package is written into the build folder with the derivative's ID revision, so
# that ID reads the same in both runs.
file_list() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1" \
        || fail "RTL file list of $1"
}

# 1024 where the bench defines give no depth
buffer_depth() {
    python3 -c 'import json, sys
depth = [d.split("=", 1)[1] for d in json.load(open(sys.argv[1]))["bench"]["defines"] if d.startswith("BUFFER_DEPTH=")]
print(depth[0] if depth else 1024)' "$1" || fail "bench defines of $1"
}

grade_of() {
    local grade
    grade=$(grep '/rsw_grade_[^/]*\.sv$' <<< "$1")
    [ "$(wc -l <<< "$grade")" -eq 1 ] && [ -n "$grade" ] || fail "no single grade package in a file list"
    echo "$grade"
}

deep_files=$(file_list "$DESIGN")
reference_files=$(file_list "$REFERENCE_DESIGN")
deep_grade=$(grade_of "$deep_files")
reference_grade=$(grade_of "$reference_files")
for file in $deep_files $reference_files; do
    [ -f "$file" ] || fail "$file not found"
done
revision=$(sed -n 's/^ *localparam logic \[7:0\] ID_REVISION *= *\([^;]*\);.*/\1/p' "$deep_grade")
[ -n "$revision" ] || fail "$deep_grade has no ID_REVISION"
mkdir -p "$build"
sed "s/\(ID_REVISION *= *\)[^;]*;/\1$revision;/" "$reference_grade" > "$build/rsw_grade_reference.sv" \
    || fail "reference package with revision $revision"
grep -q "ID_REVISION *= *$revision;" "$build/rsw_grade_reference.sv" || fail "$reference_grade takes no revision $revision"
reference_files=$(sed "s|^$reference_grade\$|$build/rsw_grade_reference.sv|" <<< "$reference_files")
echo "$test_name: release 1.5's package takes ID revision $revision from $deep_grade"

# RUNS
run_variant() {
    local name=$1
    local files=$2
    local depth=$3
    export SIM_BUILD=$build/$name
    rm -rf "$SIM_BUILD" && mkdir -p "$SIM_BUILD"
    tests/netlist/prepare_models.sh "$SIM_BUILD/models" || fail "cell models"
    export NETLIST_MODELS=$SIM_BUILD/models
    echo "$files" > "$SIM_BUILD/design.f"
    echo "+define+BUFFER_DEPTH=$depth" > "$SIM_BUILD/defines.f"
    [ "$depth" = 1024 ] || echo "+define+BUFFER_BLOCK=g_buffer_$depth" >> "$SIM_BUILD/defines.f"
    echo "$test_name: $name run, seed $seed, $cycles clk_sys cycles, $depth-word buffers, $(grep rsw_grade <<< "$files")"
    SEED=$seed tools/sim_netlist.sh tests/deep/differential.f "$SIM_BUILD/sim.log" \
        +seed="$seed" +cycles="$cycles" +trace="$SIM_BUILD/trace.txt"
    local status=$?
    grep -q "^DIFFERENTIAL DONE" "$SIM_BUILD/sim.log" && [ $status -eq 0 ] \
        || { grep -m 5 "^DIFFERENTIAL\|ERROR" "$SIM_BUILD/sim.log"
             fail "$name run, exit status $status, see $SIM_BUILD/sim.log"; }
    grep -A1 "^DIFFERENTIAL DONE" "$SIM_BUILD/sim.log" | sed "s/^/$test_name: $name: /"
}

run_variant release_1_5 "$reference_files" "$(buffer_depth "$REFERENCE_DESIGN")"
run_variant deep "$deep_files" "$(buffer_depth "$DESIGN")"

# COMPARISON
python3 tests/deep/compare_runs.py "$build/release_1_5/trace.txt" "$build/deep/trace.txt" | tee "$build/compare.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the runs differ, see $build/compare.txt"
echo "$test_name: PASS (seed $seed, $cycles cycles)"
