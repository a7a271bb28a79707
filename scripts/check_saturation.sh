#!/usr/bin/env bash
# scripts/check_saturation.sh NAME OUT_DIR FILE...
# NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "FAIL: usage: scripts/check_saturation.sh NAME OUT_DIR FILE..."
    exit 1
fi
name=$1
out=$2
shift 2
for variable in NETLIST_SIM CELL_MODELS SRAM_MODEL; do
    if [ -z "${!variable:-}" ]; then
        echo "FAIL: $variable is not set"
        exit 1
    fi
done
for file in "$@" "$SRAM_MODEL" tb/saturation_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $name file $file does not exist"
        exit 1
    fi
done
mkdir -p "$out"

# the SRAM model is added unless the files bring it
memory=("$SRAM_MODEL")
for file in "$@"; do
    if [ "$(basename "$file")" = "$(basename "$SRAM_MODEL")" ]; then
        memory=()
    fi
done

start=$SECONDS
$NETLIST_SIM "$out/saturation.log" "$CELL_MODELS" saturation_tb "$@" "${memory[@]}" tb/saturation_tb.sv
status=$?
seconds=$((SECONDS - start))

grep "^ok:\|^FAIL:" "$out/saturation.log"
verdict=$(grep "^SATURATION \(PASS\|FAIL\)$" "$out/saturation.log" | tail -1)
events=$(sed -n 's/^EVENTS \([0-9]*\) CYCLES \([0-9]*\)$/\1 events in \2 core cycles/p' "$out/saturation.log")
if [ $status -ne 0 ] || [ "$verdict" != "SATURATION PASS" ] || [ -z "$events" ]; then
    grep "^ERROR\|rror:" "$out/saturation.log" | head -5
    echo "FAIL: COUNT_RANGE saturation on $name (exit $status, ${verdict:-no verdict}) after $seconds s," \
        "see $out/saturation.log"
    exit 1
fi
echo "ok: COUNT_RANGE saturation on $name, held at 0xFFFF and counted again after a clear," \
    "$events, $seconds s"
