#!/usr/bin/env bash
# scripts/check_claim_rule.sh SOURCE_DIR OUT_DIR [CASES_DIR]
# scripts/check_claim_rule.sh --netlist NETLIST SOURCE_DIR OUT_DIR [CASES_DIR]
# The claim rule of release 2.2: the bench's second_claims test, a dot whose best ID is owned
# claiming its second candidate only at max(1, conf1 >> 1) >= CONF_MIN, on the RTL of a copy of
# the tree, or with --netlist on a netlist of its layout (as scripts/check_latency.sh runs one).
# CASES_DIR holds second_claims.mem, by default SOURCE_DIR/tests/cases; the RTL of 2.1 and its
# routed netlist must fail it with the cases of 2.2. Passes only on BENCH PASS.
# NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

netlist=
if [ "${1:-}" = "--netlist" ]; then
    netlist=${2:-}
    shift 2 2>/dev/null || shift $#
fi
if [ $# -ne 2 ] && [ $# -ne 3 ]; then
    echo "FAIL: usage: scripts/check_claim_rule.sh [--netlist NETLIST] SOURCE_DIR OUT_DIR [CASES_DIR]"
    exit 1
fi
source=$1
out=$2
cases=${3:-$source/tests/cases}
for name in NETLIST_SIM CELL_MODELS SRAM_MODEL; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: $name is not set"
        exit 1
    fi
done
required=("$cases/second_claims.mem" "$source/tb/dot_id_decoder_tb.sv" "$SRAM_MODEL"
    "$CELL_MODELS/primitives.v" "$CELL_MODELS/sky130_fd_sc_hd.v")
if [ -n "$netlist" ]; then
    required+=("$netlist" "$source/rtl/dot_id_pkg.sv")
else
    required+=("$source/design.json" tb/models/sky130_fd_sc_hd__sdlclkp_1.v)
fi
for file in "${required[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

if [ -n "$netlist" ]; then
    what="the netlist $netlist"
    files=("$source/rtl/dot_id_pkg.sv" "$netlist")
else
    what="the RTL of $source"
    list=$(cd "$source" && tclsh "$OLDPWD/scripts/rtl_files.tcl")
    if [ $? -ne 0 ] || [ -z "$list" ]; then
        echo "FAIL: no RTL file list for $source"
        exit 1
    fi
    files=()
    for file in $list; do
        if [ ! -f "$source/$file" ]; then
            echo "FAIL: $source/$file is missing"
            exit 1
        fi
        files+=("$source/$file")
    done
    files+=(tb/models/sky130_fd_sc_hd__sdlclkp_1.v)
fi

start=$SECONDS
$NETLIST_SIM "$out/second_claims.log" "$CELL_MODELS" dot_id_decoder_tb "${files[@]}" "$SRAM_MODEL" \
    "$source/tb/dot_id_decoder_tb.sv" +test=second_claims +cases="$cases/" +period_ns=12.5 > /dev/null 2>&1
status=$?
seconds=$((SECONDS - start))
log=$out/second_claims.log
verdict=$(grep "^BENCH \(PASS\|FAIL\)$" "$log" 2>/dev/null | tail -1)
started=$(grep -c "^test second_claims, " "$log" 2>/dev/null)
failures=$(grep -c "^BENCH FAIL$\|^ERROR\|%Error\|\$error\|ssertion failed" "$log" 2>/dev/null)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "${started:-0}" -ne 1 ] || [ "${failures:-0}" -ne 0 ]; then
    grep "^ERROR\|^BENCH\|%Error\|ssertion" "$log" 2>/dev/null | head -12
    echo "FAIL: second_claims of $cases on $what (exit $status, ${verdict:-no verdict}) after $seconds s"
    exit 1
fi
echo "ok: second_claims of $cases on $what, BENCH PASS in $seconds s"
