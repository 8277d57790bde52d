#!/bin/bash
# usage: tests/deep/faults.sh assertions|cases|differential
set -uo pipefail
cd "$(dirname "$0")/../.."
test_name="deep-buffer faults"
source tests/netlist/common.sh

kind=${1:-}
DESIGN=$(realpath -m "${DESIGN:-design_deep.json}")
RELEASE_DESIGN=$(realpath -m "${RELEASE_DESIGN:-design_compact_eco1.json}")
build=$(realpath -m "${FAULT_BUILD:-build/deep/faults}")
[ -f "$DESIGN" ] || fail "no design description $DESIGN"

# FAULTY COPIES
# A sed that changes nothing stops the run.
make_copy() {
    local name=$1
    local file=$2
    local expression=$3
    local original
    original=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN" \
        | grep "/$file\$") || fail "$DESIGN lists no $file"
    rm -rf "${build:?}/$name" && mkdir -p "$build/$name"
    sed "$expression" "$original" > "$build/$name/$file" || fail "$name: sed on $original"
    ! cmp -s "$original" "$build/$name/$file" || fail "$name: the sed left $file unchanged"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))
d["files"] = [sys.argv[3] if f == sys.argv[2] else f for f in d["files"]]
json.dump(d, open(sys.argv[4], "w"), indent=2)' "$DESIGN" "$original" "$build/$name/$file" "$build/$name/design.json" \
        || fail "$name: design description"
    diff "$original" "$build/$name/$file" | sed "s/^/$name: /"
}

run_cases() {
    local design=$1
    local folder=$2
    shift 2
    DESIGN=$design SIM_BUILD=$folder tests/deep/run.sh rtl "$@" > "$folder.out" 2>&1
}

# ASSERTIONS
MODEL_MESSAGE="A_MEN and A_REN high in the cycle after a read"
SLICE_MESSAGE="read register loaded without a read two edges before and none between"

assertions() {
    local missed=""
    local case=wrap

    make_copy read_in_write_slot rsw_slice.sv \
        's/assign read_now = !write_turn \&\&/assign read_now = !write_now \&\&/
         s/\.write      (write_turn)/.write      (write_now)/
         s/(write_turn ? write_pointer : read_pointer)/(write_now ? write_pointer : read_pointer)/'
    make_copy early_read_load rsw_slice.sv 's/assign read_load = read_held;/assign read_load = read_issued;/'

    mkdir -p "$build/unchanged"
    run_cases "$DESIGN" "$build/unchanged/sim" "$case"
    if [ $? -ne 0 ] || grep -qE "$MODEL_MESSAGE|$SLICE_MESSAGE" "$build/unchanged/sim/case_$case.log"; then
        echo "unchanged RTL: case $case failed or an assertion fired, see $build/unchanged/sim/case_$case.log"
        missed="$missed unchanged"
    else
        echo "unchanged RTL: case $case passed and neither assertion fired"
    fi

    run_cases "$build/read_in_write_slot/design.json" "$build/read_in_write_slot/sim" "$case"
    if grep -q "$MODEL_MESSAGE" "$build/read_in_write_slot/sim/case_$case.log"; then
        echo "read in the write slot: the buffer model's two-cycle read assertion FIRED, as it must"
        grep -m 1 "$MODEL_MESSAGE" "$build/read_in_write_slot/sim/case_$case.log" | sed 's/^/    /'
    else
        echo "read in the write slot: the buffer model's two-cycle read assertion did NOT fire"
        missed="$missed read_in_write_slot"
    fi

    run_cases "$build/early_read_load/design.json" "$build/early_read_load/sim" "$case"
    if grep -q "$SLICE_MESSAGE" "$build/early_read_load/sim/case_$case.log"; then
        echo "read register loaded one edge after the read: the slice's assertion FIRED, as it must"
        grep -m 1 "$SLICE_MESSAGE" "$build/early_read_load/sim/case_$case.log" | sed 's/^/    /'
    else
        echo "read register loaded one edge after the read: the slice's assertion did NOT fire"
        missed="$missed early_read_load"
    fi

    if [ -n "$missed" ]; then
        echo "DEEP ASSERTION FAULTS FAIL:$missed"
        exit 1
    fi
    echo "DEEP ASSERTION FAULTS PASS: both assertions fired on their faulty copies and neither on the RTL"
}

# CASES
# Release 1.5's RTL runs with the derivative's bench defines but a depth of 1024 for the buffer
# model, which stops at time 0 on any other depth. Three copies of the derivative break the wrap,
# the FCT rule's bound and its credit limit.
cases() {
    local missed=""
    local name

    mkdir -p "$build/release_1_5"
    python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); d = json.load(open(sys.argv[2]))
r["bench"]["defines"] = ["BUFFER_DEPTH=1024" if x.startswith("BUFFER_DEPTH=") else x for x in d["bench"]["defines"]]
json.dump(r, open(sys.argv[3], "w"), indent=2)' "$RELEASE_DESIGN" "$DESIGN" "$build/release_1_5/design.json" \
        || fail "release 1.5 design description"
    for name in whole_4089 over_4098 upsets wrap drop_4096 credit latency; do
        run_cases "$build/release_1_5/design.json" "$build/release_1_5/sim" "$name"
        if grep -q "^DEEP FAIL: case $name" "$build/release_1_5/sim/case_$name.log"; then
            echo "release 1.5: case $name FAILED, as it must"
            grep -m 2 "^MISMATCH" "$build/release_1_5/sim/case_$name.log" | cut -c1-160 | sed 's/^/    /'
        else
            echo "release 1.5: case $name did NOT fail"
            missed="$missed $name"
        fi
    done

    make_copy read_pointer_wrap rsw_slice.sv \
        's/read_pointer <= read_pointer + 1'"'"'b1;/read_pointer <= read_pointer + 1'"'"'b1 + (read_pointer == '"'"'1);/'
    make_copy fct_bound rsw_slice.sv 's/COUNT_BITS'"'"'(rsw_grade::BUFFER_DEPTH - 8)/COUNT_BITS'"'"'(rsw_grade::BUFFER_DEPTH)/'
    make_copy credit_limit rsw_slice.sv 's/granted <= 6'"'"'d48 \&\&/granted <= 6'"'"'d56 \&\&/'
    for pair in read_pointer_wrap:wrap fct_bound:credit credit_limit:credit; do
        run_cases "$build/${pair%%:*}/design.json" "$build/${pair%%:*}/sim" "${pair#*:}"
        if grep -q "^DEEP FAIL: case ${pair#*:}" "$build/${pair%%:*}/sim/case_${pair#*:}.log"; then
            echo "${pair%%:*}: case ${pair#*:} FAILED, as it must"
            grep -m 2 "^MISMATCH" "$build/${pair%%:*}/sim/case_${pair#*:}.log" | cut -c1-160 | sed 's/^/    /'
        else
            echo "${pair%%:*}: case ${pair#*:} did NOT fail"
            missed="$missed ${pair%%:*}"
        fi
    done

    if [ -n "$missed" ]; then
        echo "DEEP CASE FAULTS FAIL:$missed"
        exit 1
    fi
    echo "DEEP CASE FAULTS PASS: every case failed on its faulty RTL"
}

# DIFFERENTIAL
# Only the deeper buffer reaches address 2000, where this copy inverts bit 0 of the character.
differential() {
    make_copy changed_character rsw_slice.sv \
        's/assign write_char = queue_empty ? push_char : queue_char\[queue_first\];/assign write_char = (queue_empty ? push_char : queue_char[queue_first]) ^ {8'"'"'d0, write_pointer == 12'"'"'d2000};/'
    DESIGN=$build/changed_character/design.json DIFF_BUILD=$build/changed_character/differential \
        DIFF_SEED=${DIFF_SEED:-1} DIFF_CYCLES=${DIFF_CYCLES:-60000} tests/deep/differential.sh \
        > "$build/changed_character/differential.out" 2>&1
    grep "^differential: output\|^  \|^differential: the runs" "$build/changed_character/differential.out" | head -12
    if grep -q "^differential: the runs differ" "$build/changed_character/differential.out"; then
        echo "DEEP DIFFERENTIAL FAULT PASS: the differential run told the changed character apart"
    else
        echo "DEEP DIFFERENTIAL FAULT FAIL: the differential run did not tell the changed character apart"
        exit 1
    fi
}

case $kind in
    assertions)   assertions ;;
    cases)        cases ;;
    differential) differential ;;
    *)            fail "name assertions, cases or differential" ;;
esac
