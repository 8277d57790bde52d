#!/bin/bash
# usage: tools/equivalence.sh FLOW_DIR NETLIST DEPTH RTL...
set -euo pipefail
flow_dir=$1
netlist=$2
depth=$3
shift 3

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for sram in RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_4096x16_c3_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist; do
    lib=$platform/lib/${sram}_slow_1p08V_125C.lib
    [ -f "$lib" ] || lib=$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    libs+=("$lib")
done

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
work=$(realpath -m "$flow_dir")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
# EQUIV_CLOCK_GATES=as_enables lets a library clock gate of the netlist stand for the enable of
# the reference's registers, for a gated netlist against ungated RTL, and EQUIV_CLONED_GATES=allow
# lets registers take copies of a gate, as the layout makes for a wide bank. EQUIV_RESET (a map
# of reset inputs to their active levels) compares both designs only after that reset, held for
# EQUIV_RESET_CYCLES ticks, since a gate's latch may power up open where the reference's enable
# is low.
# EQUIV_RACE=hold takes a clear that ends on a clock edge as holding its registers through that
# edge, as sign-off's removal checks make it; by default the tool leaves that order open.
# With EQUIV_SCAN_OUT_OFF=1 (a netlist with stitched chains) the scan outputs, which the RTL
# ties low, are taken off the reference and turned into wires in a copy of the netlist.
remove_args=()
if [ "${EQUIV_SCAN_OUT_OFF:-0}" = 1 ]; then
    remove_args=(--remove-port scan_out)
fi
gatesyn ref --top berbera_rsw -G TX_FIFO_DEPTH="$depth" "${lib_args[@]}" "${remove_args[@]}" \
    -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@" > "$work/reference.log" 2>&1
if [ "${EQUIV_SCAN_OUT_OFF:-0}" = 1 ]; then
    python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\n\s*scan_out,", "", text[:header_end], count=1)
body = text[header_end:]
count = len(re.findall(r"^ output \[15:0\] scan_out;$", body, flags=re.M))
if count != 1 or header == text[:header_end]:
    sys.exit("scan_out not found as a port of the netlist")
body = re.sub(r"^ output \[15:0\] scan_out;$", " wire [15:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY
else
    cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$flow_dir/synth/stages" "$work/in/stages"

mode=replace
[ -z "${EQUIV_RESET:-}" ] || mode=reset
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'berbera_rsw'
verilog_design2_top: 'berbera_rsw'
liberty_files: [${lib_list%, }]
mode: $mode
${EQUIV_RESET:+reset: $EQUIV_RESET}
${EQUIV_RESET:+reset_cycles: ${EQUIV_RESET_CYCLES:-4}}
golden_x: free
coarse_cells: true
clock: ['clk_sys', 'clk_tx', 'clk_cfg', 'scan_clk']
control_rule: off
constants: ${EQUIV_CONSTANTS:-{scan_en: 0\}}
hints: ['in/stages']
${EQUIV_CLOCK_GATES:+clock_gates: $EQUIV_CLOCK_GATES}
${EQUIV_CLONED_GATES:+cloned_gates: $EQUIV_CLONED_GATES}
${EQUIV_RACE:+race: $EQUIV_RACE}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 3600
JOB

cd "$work"
eqcheck --config job.yaml
