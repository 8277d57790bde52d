#!/bin/bash
# usage: tests/netlist/prepare_models.sh OUT_DIR
set -euo pipefail
out=$1
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -f "$cells" ] || { echo "cell models not found: $cells" >&2; exit 1; }
mkdir -p "$out"

# Every flop and latch output gets 50 ps. In zero-delay simulation a flop on a short clock
# branch can otherwise change its output in the same time step as a deeper branch's clock edge,
# and its neighbour in the chain takes the new bit.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.05) (\2, /' "$cells" > "$out/sg13g2_stdcell.v"
count=$(grep -c 'buf #(0.05) (Q' "$out/sg13g2_stdcell.v")
[ "$count" -gt 20 ] || { echo "expected flop outputs not found in $cells" >&2; exit 1; }
