#!/bin/bash
# usage: tools/sim_netlist.sh FILE_LIST LOG [PLUSARG...]
set -euo pipefail
file_list=$1
log=$2
shift 2

poppy sim -f "$file_list" --top tb --seed "${SEED:-1}" -nospecify \
    --threads 4 --build-threads 4 "$@" > "$log" 2>&1
