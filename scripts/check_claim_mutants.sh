#!/usr/bin/env bash
# scripts/check_claim_mutants.sh SOURCE_DIR OUT_DIR [CASES_DIR]
# SOURCE_DIR is a tree of release 2.2 or later, and CASES_DIR holds its second_claims.mem (by
# default SOURCE_DIR/tests/cases). NETLIST_SIM, CELL_MODELS and SRAM_MODEL come from the make file.
set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 3 ]; then
    echo "FAIL: usage: scripts/check_claim_mutants.sh SOURCE_DIR OUT_DIR [CASES_DIR]"
    exit 1
fi
source=$1
out=$2
cases=${3:-$source/tests/cases}
for file in "$source/design.json" "$source/rtl/relaxation.sv" "$source/rtl/cfg_regs.sv" \
    "$source/rtl/dot_id_decoder.sv" "$source/tb/dot_id_decoder_tb.sv" "$cases/second_claims.mem" \
    scripts/check_claim_rule.sh; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"
export SIM_TIMEOUT=${SIM_TIMEOUT:-300}

# each sed expression must change the file it is given
edit() {
    local file=$copy/rtl/$1 expression
    shift
    for expression in "$@"; do
        cp "$file" "$copy/before.sv"
        if ! sed -i "$expression" "$file"; then
            echo "FAIL: mutant $name, sed failed on $(basename "$file")"
            return 1
        fi
        if cmp -s "$copy/before.sv" "$file"; then
            echo "FAIL: mutant $name changed nothing in $(basename "$file")"
            return 1
        fi
    done
    rm -f "$copy/before.sv"
}

# mutants of the claim term of pass 2
term='/assign take_second = /s/(second_confidence >= confidence_min)'
mutate() {
    case $1 in
    none) ;;
    term_dropped)
        edit relaxation.sv '/assign take_second = /s/ & (second_confidence >= confidence_min);$/;/' ;;
    greater)
        edit relaxation.sv "$term/(second_confidence > confidence_min)/" ;;
    low_bits)
        edit relaxation.sv "$term/((decide.entry.confidence[2:0] == 3'd0 ? 4'd1 : {1'b0, decide.entry.confidence[2:0]}) >= confidence_min)/" ;;
    quarter)
        edit relaxation.sv "$term/((decide.entry.confidence[3:2] == 2'd0 ? 4'd1 : {2'b0, decide.entry.confidence[3:2]}) >= confidence_min)/" ;;
    no_floor)
        edit relaxation.sv "$term/({1'b0, decide.entry.confidence[3:1]} >= confidence_min)/" ;;
    shadow_min)
        # The shadow value goes to the claim term alone. Pass 1 keeps the active copy.
        edit cfg_regs.sv \
            's/^  output logic \[3:0\]         confidence_min,$/&\n  output logic [3:0]         shadow_confidence_min,/' \
            '/^  logic \[3:0\]  shadow_confidence_min;$/d' || return 1
        edit dot_id_decoder.sv \
            's/^  logic \[3:0\]         confidence_min;$/&\n  logic [3:0]         shadow_confidence_min;/' \
            's/^    \.confidence_min(confidence_min),$/&\n    .shadow_confidence_min(shadow_confidence_min),/' || return 1
        if [ "$(grep -c '^    \.shadow_confidence_min(shadow_confidence_min),$' "$copy/rtl/dot_id_decoder.sv")" -ne 2 ]; then
            echo "FAIL: mutant $name does not connect both cfg_regs and relaxation"
            return 1
        fi
        edit relaxation.sv \
            's/^  input  logic \[3:0\]    confidence_min,$/&\n  input  logic [3:0]    shadow_confidence_min,/' \
            "$term/(second_confidence >= shadow_confidence_min)/" ;;
    esac
}

start=$SECONDS
failed=0
printf "%-14s %-10s %s\n" mutant verdict errors
for name in none term_dropped greater low_bits quarter no_floor shadow_min; do
    copy=$out/$name
    mkdir -p "$copy"
    cp -r "$source/rtl" "$source/design.json" "$copy/"
    ln -s "$(realpath "$source/tb")" "$copy/tb"
    if ! message=$(mutate "$name"); then
        printf "%-14s %-10s\n" "$name" "not made"
        echo "$message"
        failed=1
        continue
    fi

    # killed only by a bench that ran the test and failed it, never by a tool error
    scripts/check_claim_rule.sh "$copy" "$copy/bench" "$cases" > "$copy/check.txt" 2>&1
    status=$?
    log=$copy/bench/second_claims.log
    errors=$(grep -c "^ERROR at " "$log" 2>/dev/null)
    if [ $status -eq 0 ] && grep -q "^ok: second_claims of " "$copy/check.txt"; then
        verdict=passes
    elif [ $status -ne 0 ] && grep -q "^FAIL: second_claims of .*, BENCH FAIL) after " "$copy/check.txt" \
        && [ "${errors:-0}" -gt 0 ]; then
        verdict=fails
    else
        verdict=error
    fi
    shown=$verdict
    if [ $name != none ]; then
        case $verdict in
        passes) shown=survives ;;
        fails) shown=killed ;;
        esac
    fi
    printf "%-14s %-10s %s\n" "$name" "$shown" "${errors:-0}"

    if [ $verdict = error ]; then
        echo "FAIL: $name gives no bench verdict ($(grep "^FAIL" "$copy/check.txt" | head -1))"
        failed=1
    elif [ $name = none ] && [ $verdict != passes ]; then
        echo "FAIL: the unchanged copy of $source fails second_claims"
        failed=1
    elif [ $name != none ] && [ $verdict = passes ]; then
        echo "FAIL: mutant $name survives second_claims"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "ok: every mutant of the claim term fails second_claims, in $((SECONDS - start)) s"
