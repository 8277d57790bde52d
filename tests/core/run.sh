#!/bin/bash
set -u

: "${VERILATOR:?VERILATOR must name the simulator, see tests/tests.mk}"
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
BUILD=${BUILD:-build/tb/core}
mkdir -p "$BUILD"

# RTL of the design description (DESIGN), which selects the grade package
RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}") || exit 1

# The buffer depth and the two-cycle read reach the testbench from the bench defines.
DEFINES=$(python3 -c 'import json, sys
defines = json.load(open(sys.argv[1]))["bench"]["defines"]
depth = [d.split("=", 1)[1] for d in defines if d.startswith("BUFFER_DEPTH=")]
flags = ["-D" + d for d in defines if d == "GRADE_TWO_CYCLE_READ" or d.startswith("BUFFER_DEPTH=")]
flags += ["-DBUFFER_BLOCK=g_buffer_" + depth[0]] if depth and depth[0] != "1024" else []
print(" ".join(flags))' "${DESIGN:-design.json}") || exit 1

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

$VERILATOR --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $DEFINES \
  --top-module rsw_switch_latency_tb --Mdir "$BUILD/obj" -o core_sim \
  tests/core/rsw_switch_latency_tb.sv $RTL \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_4096x16_c3_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$BUILD/build.log"
  echo "CORE FAIL (build, see $BUILD/build.log)"
  exit 1
fi

"$BUILD/obj/core_sim" "$@" > "$BUILD/core.log" 2>&1
rc=$?
grep -v "^- " "$BUILD/core.log"
if [ $rc -ne 0 ] || ! grep -q "^CORE PASS" "$BUILD/core.log"; then
  exit 1
fi
exit 0
