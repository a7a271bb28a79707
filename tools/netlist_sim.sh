#!/usr/bin/env bash
# tools/netlist_sim.sh LOG CELL_MODELS TOP FILE... [+PLUSARG...]
set -euo pipefail

log=$1
models=$2
top=$3
shift 3
mkdir -p "$(dirname "$log")"

# The flip-flop models get a unit delay, because at zero delay a flip-flop behind more clock
# buffers than its neighbour could take the neighbour's new value. The netlist has no delays,
# so timing checks are off.
set +e
timeout "${SIM_TIMEOUT:-1800}" ${SIM_EXE:-poppy} sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -nospecify -v "$models/primitives.v" -v "$models/sky130_fd_sc_hd.v" --top "$top" \
    --threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1
status=$?
set -e
if [ $status -eq 124 ]; then
    echo "simulation of $top timed out after ${SIM_TIMEOUT:-1800} s" >&2
fi
exit $status
