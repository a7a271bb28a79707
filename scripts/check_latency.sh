#!/usr/bin/env bash
# scripts/check_latency.sh NAME NETLIST OUT_DIR
# NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

name=$1
netlist=$2
out=$3
mkdir -p "$out"
rm -f "$out/score_latency" "$out/dot_latency_min" "$out/dot_latency_max"
if [ ! -f "$netlist" ]; then
    echo "FAIL: $name netlist $netlist does not exist"
    exit 1
fi

start=$SECONDS
$NETLIST_SIM "$out/workload.log" "$CELL_MODELS" dot_id_decoder_tb rtl/dot_id_pkg.sv "$netlist" \
    "$SRAM_MODEL" tb/dot_id_decoder_tb.sv +test=workload +period_ns=12.5
status=$?
seconds=$((SECONDS - start))

figure() {
    sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$out/workload.log"
}

latency=$(figure score_latency)
dot_min=$(figure dot_latency_min)
dot_max=$(figure dot_latency_max)
verdict=$(grep "^BENCH \(PASS\|FAIL\)$" "$out/workload.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$(echo "$latency" | wc -w)" -ne 1 ] \
    || [ "$(echo "$dot_min" | wc -w)" -ne 1 ] || [ "$(echo "$dot_max" | wc -w)" -ne 1 ]; then
    grep "^ERROR\|^BENCH\|^FIGURE" "$out/workload.log" | head -12
    echo "FAIL: workload on the $name netlist (exit $status, ${verdict:-no verdict}, ${latency:-no} score_latency," \
        "${dot_min:-no} dot_latency_min, ${dot_max:-no} dot_latency_max) after $seconds s"
    exit 1
fi
echo "$latency" > "$out/score_latency"
echo "$dot_min" > "$out/dot_latency_min"
echo "$dot_max" > "$out/dot_latency_max"
echo "ok: workload on the $name netlist, BENCH PASS in $seconds s, FIGURE score_latency $latency," \
    "dot_latency_min $dot_min, dot_latency_max $dot_max"
