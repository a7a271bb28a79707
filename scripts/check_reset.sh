#!/usr/bin/env bash
# scripts/check_reset.sh NETLIST OUT_DIR
# NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

netlist=$1
out=$2
mkdir -p "$out"
if [ ! -f "$netlist" ]; then
    echo "FAIL: netlist $netlist does not exist"
    exit 1
fi
failed=0

$NETLIST_SIM "$out/reset.log" "$CELL_MODELS" reset_check_tb "$netlist" "$SRAM_MODEL" tb/reset_check_tb.sv \
    || failed=1
grep "^ok:\|^FAIL:\|^note:" "$out/reset.log"
if [ "$(grep "^RESET \(PASS\|FAIL\)$" "$out/reset.log")" != "RESET PASS" ]; then
    echo "FAIL: the reset simulation did not pass, see $out/reset.log"
    failed=1
fi

echo "check_reset: $([ $failed -eq 0 ] && echo passed || echo failed) on $netlist"
exit $failed
