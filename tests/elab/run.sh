#!/bin/bash
set -u

: "${VERILATOR:?VERILATOR must name the simulator, see tests/tests.mk}"
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
BUILD=${BUILD:-build/tb/elab}
mkdir -p "$BUILD"

# RTL of the design description (DESIGN), which selects the grade package
RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}") || exit 1

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
  $SRAM/RM_IHPSG13_1P_4096x16_c3_bm_bist.v
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

# Depth 24 must stop elaboration, because its Gray pointer changes three bits at the wrap.
EXPECT=${EXPECT:-"8:pass 16:pass 32:pass 24:fail"}
status=0
for case in $EXPECT; do
  depth=${case%%:*}
  expected=${case##*:}
  log=$BUILD/depth_$depth.log
  # USERFATAL is the depth check, every other warning is left to lint
  $VERILATOR --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -DFUNCTIONAL \
    -GTX_FIFO_DEPTH="$depth" --top-module berbera_rsw $RTL $MODELS > "$log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    outcome=pass
  elif grep -q "USERFATAL.*TX_FIFO_DEPTH" "$log"; then
    outcome=fail
  else
    outcome=error
  fi
  if [ "$outcome" = "$expected" ]; then
    echo "TX_FIFO_DEPTH = $depth: $outcome as expected"
  else
    echo "TX_FIFO_DEPTH = $depth: $outcome, expected $expected (see $log)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "ELAB PASS"
else
  echo "ELAB FAIL"
fi
exit $status
