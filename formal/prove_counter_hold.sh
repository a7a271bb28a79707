#!/usr/bin/env bash
# formal/prove_counter_hold.sh RTL_DIR OUT_DIR
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "FAIL: usage: formal/prove_counter_hold.sh RTL_DIR OUT_DIR"
    exit 1
fi
rtl=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
limit=${PROOF_SECONDS:-600}

rm -rf "$out"
mkdir -p "$out/rtl"
for file in "$rtl/dot_id_pkg.sv" "$rtl/cfg_regs.sv"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
    cp "$file" "$out/rtl/"
done

# the gate model stands in for rtl/clock_gate.sv and the kit cell
cp "$here/counter_hold_gate.sv" "$here/counter_hold_top.sv" "$out/rtl/"
cp "$here/counter_hold.sby" "$out/"

# The cover task fails when a counter can never count or meet a clear, which would
# leave the proof empty.
start=$SECONDS
failed=0
for task in prove cover; do
    (cd "$out" && timeout "$limit" sby -f counter_hold.sby "$task" > "$task.log" 2>&1)
    status=$?
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$out/$task.log" | tail -1)
    grep "summary: .*\(returned\|failed assertion\|unreached\)\|ERROR" "$out/$task.log" | sed "s/^SBY *[0-9:]* //" | sort -u
    if [ $status -eq 124 ]; then
        echo "FAIL: the $task task did not end within $limit s"
        failed=1
    elif [ "$verdict" != PASS ]; then
        echo "FAIL: the $task task on $rtl ended ${verdict:-without a verdict}"
        failed=1
    fi
done
seconds=$((SECONDS - start))

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "ok: the six counters of $rtl hold at 0xFFFF until a clear and clear to 0 (k-induction, $seconds s)"
