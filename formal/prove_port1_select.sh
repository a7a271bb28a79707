#!/usr/bin/env bash
# formal/prove_port1_select.sh OUT_DIR [CASE]
# RTL_DIR names the RTL to prove (rtl by default). CASE names a copy on which the proof
# must not pass.
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "FAIL: usage: formal/prove_port1_select.sh OUT_DIR [CASE]"
    exit 1
fi
out=$1
case=${2:-}
rtl=${RTL_DIR:-rtl}
here=$(cd "$(dirname "$0")" && pwd)
limit=${PROOF_SECONDS:-900}
units="dot_id_pkg.sv reset_sync.sv score_issue.sv sram_256x32.sv score_lane.sv candidate_merge.sv"

for unit in $units; do
    if [ ! -f "$rtl/$unit" ]; then
        echo "FAIL: $rtl/$unit is missing"
        exit 1
    fi
done

# survivor 103 of the mutant check, in bank 0 high only
stuck=(--replace sram_256x32.sv "module sram_256x32 (" "module sram_256x32_stuck ("
    --replace sram_256x32.sv "assign port1_chip_select_n = ~(port1_select & enable & ~test_mode);"
    "assign port1_chip_select_n = ~(1'b1 & enable & ~test_mode);")
edits=()
test_mode_free=0
case "$case" in
    "")
        ;;
    issue_reads_once)
        edits+=(--replace score_issue.sv "port1_select <= (accept & constellation_data.tag.dot) | issue_continue;"
            "port1_select <= accept & constellation_data.tag.dot;")
        ;;
    test_mode_high)
        test_mode_free=1
        ;;
    *)
        echo "FAIL: unknown case $case"
        exit 1
        ;;
esac

rm -rf "$out"
mkdir -p "$out"
files=()
for unit in $units; do
    files+=("$rtl/$unit")
done
python3 "$here/scratch_copy.py" "$out/rtl" "${files[@]}" "${edits[@]}" || exit 1
python3 "$here/scratch_copy.py" "$out/stuck" "$rtl/sram_256x32.sv" "${stuck[@]}" || exit 1
mv "$out/stuck/sram_256x32.sv" "$out/rtl/sram_256x32_stuck.sv"
rmdir "$out/stuck"
cp "$here/port1_select_sram.sv" "$here/port1_select_top.sv" "$out/rtl/"
cp "$here/port1_select.sby" "$out/"
if [ $test_mode_free -eq 1 ]; then
    sed -i "s/TEST_MODE_FREE = 1'b0;/TEST_MODE_FREE = 1'b1;/" "$out/rtl/port1_select_top.sv"
    if ! grep -q "TEST_MODE_FREE = 1'b1;" "$out/rtl/port1_select_top.sv"; then
        echo "FAIL: the top holds no TEST_MODE_FREE to set"
        exit 1
    fi
fi

# The cover task fails when no result won by the lane can follow an extra read of the stuck
# copy, which would leave the proof empty.
start=$SECONDS
failed=0
for task in prove cover; do
    name=proof
    if [ $task = cover ]; then
        name="cover task"
    fi
    (cd "$out" && timeout "$limit" sby -f port1_select.sby "$task" > "$task.log" 2>&1)
    status=$?
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$out/$task.log" | tail -1)
    grep "summary: engine\|summary: *failed\|summary: .*reached\|Assert failed\|ERROR" "$out/$task.log" \
        | sed 's/^SBY *[0-9:]* //' | sort -u
    if [ $status -eq 124 ]; then
        echo "FAIL: the $name${case:+ on $case} did not end within $limit s"
        failed=1
    elif [ "$verdict" != PASS ]; then
        echo "FAIL: the $name${case:+ on $case} ended ${verdict:-without a verdict} after $((SECONDS - start)) s"
        failed=1
    fi
done
seconds=$((SECONDS - start))

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "PASS: with port 1 of bank 0 high always selected, every result, latency and taken read word of $rtl is unchanged${case:+ on $case} (k-induction, $seconds s)"
