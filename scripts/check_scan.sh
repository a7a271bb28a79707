#!/usr/bin/env bash
# scripts/check_scan.sh NETLIST OUT_DIR
# LAYOUT_LEFS, NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

netlist=$1
out=$2
mkdir -p "$out"
rm -f "$out/chains.txt"
if [ ! -f "$netlist" ]; then
    echo "FAIL: netlist $netlist does not exist"
    exit 1
fi
failed=0

# chains traced through the netlist
CHECK_NETLIST=$netlist CHAIN_LENGTHS=$out/chains.txt openroad -no_init -exit scripts/scan_trace.tcl \
    > "$out/trace.log" 2>&1 || failed=1
grep "^ok:\|^FAIL:" "$out/trace.log"
if ! grep -q "^scan_trace: " "$out/trace.log"; then
    echo "FAIL: the trace stopped early, see $out/trace.log"
    failed=1
fi

# The shift runs even after a failed trace, so that a cut chain is also seen in simulation.
plusargs=()
chains=0
while read -r line; do
    if [[ ! $line =~ ^([0-9]+)\ (-?[0-9]+)\ ([01])$ ]]; then
        echo "FAIL: unreadable line '$line' in $out/chains.txt"
        failed=1
        continue
    fi
    plusargs+=("+length${BASH_REMATCH[1]}=${BASH_REMATCH[2]}" "+inverted${BASH_REMATCH[1]}=${BASH_REMATCH[3]}")
    chains=$((chains + 1))
done < <(cat "$out/chains.txt" 2>/dev/null)
if [ $chains -ne 9 ]; then
    echo "FAIL: $chains chains traced, where the shift bench drives nine"
    exit 1
fi

$NETLIST_SIM "$out/shift.log" "$CELL_MODELS" scan_shift_tb "$netlist" "$SRAM_MODEL" tb/scan_shift_tb.sv \
    "${plusargs[@]}" || failed=1
grep "^ok:\|^FAIL:\|^shifting" "$out/shift.log"
if [ "$(grep "^SCAN \(PASS\|FAIL\)$" "$out/shift.log")" != "SCAN PASS" ]; then
    echo "FAIL: the shift simulation did not pass, see $out/shift.log"
    failed=1
fi

echo "check_scan: $([ $failed -eq 0 ] && echo passed || echo failed) on $netlist"
exit $failed
