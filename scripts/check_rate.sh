#!/usr/bin/env bash
# scripts/check_rate.sh SOURCE_DIR OUT_DIR [CASES_DIR]: the sustained workload of a copy of
# the tree on its RTL, at most 2.0 core cycles a scored dot; CASES_DIR holds another frame
# NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 3 ]; then
    echo "FAIL: usage: scripts/check_rate.sh SOURCE_DIR OUT_DIR [CASES_DIR]"
    exit 1
fi
source=$1
out=$2
cases=${3:-$source/tests/cases}
for file in "$source/design.json" "$cases/workload.mem" "$source/tb/dot_id_decoder_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

files=$(cd "$source" && for file in $(tclsh "$OLDPWD/scripts/rtl_files.tcl"); do echo "$source/$file"; done)
$NETLIST_SIM "$out/workload.log" "$CELL_MODELS" dot_id_decoder_tb $files "$SRAM_MODEL" \
    tb/models/sky130_fd_sc_hd__sdlclkp_1.v "$source/tb/dot_id_decoder_tb.sv" \
    +test=workload +cases="$cases/" +period_ns=12.5 > /dev/null 2>&1
status=$?
verdict=$(grep "^BENCH \(PASS\|FAIL\)$" "$out/workload.log" | tail -1)
rate=$(sed -n 's/^FIGURE score_cycles_per_dot \([0-9.]*\)$/\1/p' "$out/workload.log")
lanes=$(sed -n 's/^FIGURE score_lanes \([0-9]*\)$/\1/p' "$out/workload.log")
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$(echo "$rate" | wc -w)" -ne 1 ] \
    || [ "$lanes" != 8 ]; then
    grep "^ERROR\|^BENCH\|^FIGURE" "$out/workload.log" | head -12
    echo "FAIL: workload of $cases on $source (exit $status, ${verdict:-no verdict}, ${rate:-no} cycles a dot, ${lanes:-no} lanes)"
    exit 1
fi
if awk -v rate="$rate" 'BEGIN { exit !(rate > 2.0) }'; then
    echo "FAIL: workload of $cases on $source scores a dot every $rate cycles, above 2.0"
    exit 1
fi
echo "ok: workload of $cases on $source scores a dot every $rate cycles with $lanes lanes"
