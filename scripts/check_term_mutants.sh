#!/usr/bin/env bash
# scripts/check_term_mutants.sh SOURCE_DIR OUT_DIR
# SOURCE_DIR is the patched copy of release 1.1. NETLIST_SIM, CELL_MODELS and SRAM_MODEL
# come from the make file.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "FAIL: usage: scripts/check_term_mutants.sh SOURCE_DIR OUT_DIR"
    exit 1
fi
source=$1
out=$2
regs=$source/rtl/cfg_regs.sv
for file in "$regs" "$source/design.json" "$source/tests/cases/counters.mem"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# mutants of the hold term, each a sed expression on cfg_regs.sv
names=(none held_stuck_0 not_held_stuck_1 not_held_stuck_0 bit_15_dropped bit_0_dropped)
edits=(
    ''
    's/assign counter_held\[index\] = &counter\[index\];/assign counter_held[index] = 1'"'"'b0;/'
    's/(count_pulse\[index\] & ~counter_held\[index\])/(count_pulse[index] \& 1'"'"'b1)/'
    's/(count_pulse\[index\] & ~counter_held\[index\])/(count_pulse[index] \& 1'"'"'b0)/'
    's/assign counter_held\[index\] = &counter\[index\];/assign counter_held[index] = \&counter[index][14:0];/'
    's/assign counter_held\[index\] = &counter\[index\];/assign counter_held[index] = \&counter[index][15:1];/'
)

rtl_files=$(cd "$source" && tclsh "$OLDPWD/scripts/rtl_files.tcl")
failed=0
printf "%-18s %-8s %-8s %-8s\n" mutant bench proof count
for index in "${!names[@]}"; do
    name=${names[$index]}
    copy=$out/$name
    mkdir -p "$copy"
    cp -r "$source/rtl" "$copy/"
    if [ -n "${edits[$index]}" ]; then
        sed -i "${edits[$index]}" "$copy/rtl/cfg_regs.sv"
        if cmp -s "$regs" "$copy/rtl/cfg_regs.sv"; then
            echo "FAIL: mutant $name changed nothing in cfg_regs.sv"
            failed=1
            continue
        fi
    fi
    files=$(for file in $rtl_files; do echo "$copy/$file"; done)

    $NETLIST_SIM "$copy/bench.log" "$CELL_MODELS" dot_id_decoder_tb $files "$SRAM_MODEL" \
        tb/models/sky130_fd_sc_hd__sdlclkp_1.v "$source/tb/dot_id_decoder_tb.sv" \
        +test=counters +cases="$source/tests/cases/" +period_ns=12.5 > /dev/null 2>&1
    bench_status=$?
    [ "$(grep -c "^BENCH PASS$" "$copy/bench.log")" -eq 1 ] || bench_status=1
    formal/prove_counter_hold.sh "$copy/rtl" "$copy/proof" > "$copy/proof.txt" 2>&1
    proof_status=$?
    $NETLIST_SIM "$copy/saturation.log" "$CELL_MODELS" saturation_tb $files "$SRAM_MODEL" \
        tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/saturation_tb.sv > /dev/null 2>&1
    count_status=$?
    [ "$(grep -c "^SATURATION PASS$" "$copy/saturation.log")" -eq 1 ] || count_status=1

    verdict() { [ "$1" -eq 0 ] && echo passes || echo fails; }
    printf "%-18s %-8s %-8s %-8s\n" "$name" "$(verdict $bench_status)" "$(verdict $proof_status)" \
        "$(verdict $count_status)"
    if [ "$name" = none ]; then
        if [ $bench_status -ne 0 ] || [ $proof_status -ne 0 ] || [ $count_status -ne 0 ]; then
            echo "FAIL: the unchanged copy does not pass all three"
            failed=1
        fi
    elif [ $bench_status -eq 0 ] && [ $proof_status -eq 0 ] && [ $count_status -eq 0 ]; then
        echo "FAIL: mutant $name survives the bench, the proof and the full count"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "ok: every mutant of the hold term fails the bench, the proof or the full count"
