#!/bin/bash
# usage: tests/differential/run.sh
set -uo pipefail
cd "$(dirname "$0")/../.."
test_name=differential
source tests/netlist/common.sh

DESIGN=$(realpath -m "${DESIGN:-design_lp.json}")
build=$(realpath -m "${DIFF_BUILD:-build/differential}")
seed=${DIFF_SEED:-1}
cycles=${DIFF_CYCLES:-200000}
[[ $seed =~ ^[0-9]+$ ]] || fail "DIFF_SEED $seed is no number"
[[ $cycles =~ ^[0-9]+$ ]] && [ "$cycles" -ge 1000 ] || fail "DIFF_CYCLES $cycles is below 1000 or no number"

# File lists
# The gated run takes the design description as it is. The reference run takes the same files
# with the 100 MHz package beside the gated one, or DIFF_REFERENCE_GRADE. DIFF_REPLACE names
# pairs FILE=OTHER swapped in the gated list only, to run an altered copy of a file, and
# DIFF_PLUSARGS adds testbench options to both runs (+resets=0, +upsets=0, +scan_pulses=1).
gated_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN") \
    || fail "RTL file list of $DESIGN"
gated_grade=$(grep '/rsw_grade_[^/]*\.sv$' <<< "$gated_files")
[ "$(wc -l <<< "$gated_grade")" -eq 1 ] && [ -n "$gated_grade" ] || fail "no single grade package in $DESIGN"
reference_grade=${DIFF_REFERENCE_GRADE:-$(dirname "$gated_grade")/rsw_grade_100.sv}

# A gated package with an ID revision of its own (release 1.5) hands it to the reference, whose
# package is written with it into the build folder, so that ID reads the same in both runs.
revision=$(sed -n 's/^ *localparam logic \[7:0\] ID_REVISION *= *\([^;]*\);.*/\1/p' "$gated_grade")
if [ -n "$revision" ]; then
    grep -q 'ID_REVISION *=' "$reference_grade" || fail "$reference_grade has no ID_REVISION to take $revision"
    mkdir -p "$build"
    sed "s/\(ID_REVISION *= *\)[^;]*;/\1$revision;/" "$reference_grade" > "$build/rsw_grade_reference.sv" \
        || fail "reference package with revision $revision"
    reference_grade=$build/rsw_grade_reference.sv
    echo "$test_name: reference package takes ID revision $revision from $gated_grade"
fi
reference_files=$(sed "s|^$gated_grade\$|$reference_grade|" <<< "$gated_files")
for pair in ${DIFF_REPLACE:-}; do
    original=${pair%%=*}
    grep -qx "$original" <<< "$gated_files" || fail "DIFF_REPLACE names $original, which $DESIGN does not list"
    gated_files=$(sed "s|^$original\$|${pair#*=}|" <<< "$gated_files")
done
for file in $gated_files $reference_files; do
    [ -f "$file" ] || fail "$file not found"
done

# Runs
# Each build compiles and runs the same testbench with the same seed and writes one line of
# outputs and register banks for every clk_sys cycle.
run_variant() {
    local variant=$1
    local files=$2
    export SIM_BUILD=$build/$variant
    rm -rf "$SIM_BUILD" && mkdir -p "$SIM_BUILD"
    tests/netlist/prepare_models.sh "$SIM_BUILD/models" || fail "cell models"
    export NETLIST_MODELS=$SIM_BUILD/models
    echo "$files" > "$SIM_BUILD/design.f"
    echo "$test_name: $variant run, seed $seed, $cycles clk_sys cycles, $(grep rsw_grade <<< "$files")"
    SEED=$seed tools/sim_netlist.sh tests/differential/files.f "$SIM_BUILD/sim.log" \
        +seed="$seed" +cycles="$cycles" +trace="$SIM_BUILD/trace.txt" ${DIFF_PLUSARGS:-}
    local status=$?
    grep -q "^DIFFERENTIAL DONE" "$SIM_BUILD/sim.log" && [ $status -eq 0 ] \
        || { tail -5 "$SIM_BUILD/sim.log"; fail "$variant run, exit status $status, see $SIM_BUILD/sim.log"; }
    grep -A3 "^DIFFERENTIAL DONE" "$SIM_BUILD/sim.log" | sed "s/^/$test_name: $variant: /"
}

run_variant reference "$reference_files"
run_variant gated "$gated_files"

# Comparison
python3 tests/differential/compare.py "$build/reference/trace.txt" "$build/gated/trace.txt" "$cycles" \
    | tee "$build/compare.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "traces differ or hold unknown values, see $build/compare.txt"
echo "$test_name: PASS (seed $seed, $cycles cycles)"
