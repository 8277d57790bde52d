fail() {
    echo "$test_name: FAIL ($*)"
    exit 1
}

prepare_netlist_run() {
    local netlist=$1
    [ -n "$netlist" ] || fail "no netlist given"
    [ -f "$netlist" ] || fail "netlist $netlist not found"
    mkdir -p "$SIM_BUILD"
    tests/netlist/prepare_models.sh "$SIM_BUILD/models" || fail "cell models"
    export NETLIST NETLIST_MODELS SIM_BUILD
    NETLIST=$(realpath "$netlist")
    NETLIST_MODELS=$SIM_BUILD/models
    echo "$NETLIST" > "$SIM_BUILD/design.f"
}

# The RTL instantiates kit cells in its clock and SRAM wrappers, so it takes the same models.
prepare_rtl_run() {
    mkdir -p "$SIM_BUILD"
    tests/netlist/prepare_models.sh "$SIM_BUILD/models" || fail "cell models"
    export NETLIST_MODELS SIM_BUILD
    NETLIST_MODELS=$SIM_BUILD/models
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}" \
        > "$SIM_BUILD/design.f" || fail "RTL file list of ${DESIGN:-design.json}"
}

# The clock period, and any figures that the caller adds, reach the testbench as defines.
write_defines() {
    local period=${SIM_SYS_PERIOD:-10}
    local define
    [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] && [[ ! $period =~ ^0+(\.0*)?$ ]] \
        || fail "SIM_SYS_PERIOD $period is no clock period in ns"
    mkdir -p "$SIM_BUILD"
    echo "+define+SYS_PERIOD=$period" > "$SIM_BUILD/defines.f"
    for define in "$@"; do
        echo "+define+$define" >> "$SIM_BUILD/defines.f"
    done
    echo "$test_name: clk_sys and clk_tx at $period ns${*:+, $*}"
}

# The testbench prints its own verdict line, which must agree with the simulator's exit status.
finish_run() {
    local status=$1
    local log=$2
    local tag=$3
    local verdict
    verdict=$(grep -E "^$tag (PASS|FAIL)" "$log" | tail -1)
    if [ "$status" -eq 0 ] && [[ $verdict == "$tag PASS"* ]]; then
        echo "$test_name: PASS (${verdict#"$tag PASS: "})"
        exit 0
    fi
    grep -m 5 "^MISMATCH" "$log" | sed "s/^/$test_name: /"
    echo "$test_name: FAIL (${verdict:-no verdict, exit status $status}; see $log)"
    exit 1
}
