#!/usr/bin/env bash
# formal/prove_lookup_clear.sh OUT_DIR [CASE]
# CASE names a copy on which the proof must not pass.
set -uo pipefail

out=$1
case=${2:-}
limit=${PROOF_SECONDS:-600}
files="rtl/dot_id_pkg.sv rtl/dot_store.sv rtl/constellation_builder.sv rtl/score_issue.sv
    rtl/candidate_merge.sv rtl/relaxation.sv rtl/dot_egress.sv"

# survivor 109 of the mutant check
edits=(--replace relaxation.sv "assign issue = current_ready & room & ~lookup_clear;"
    "assign issue = current_ready & room & 1'b1;")
case "$case" in
    "")
        ;;
    store_takes_early)
        edits+=(--replace dot_store.sv "                        && !(frame_ended && retired_count != 6'd32);"
            "                        ;")
        ;;
    *)
        echo "FAIL: unknown case $case"
        exit 1
        ;;
esac

rm -rf "$out"
mkdir -p "$out"
python3 formal/scratch_copy.py "$out/rtl" $files "${edits[@]}" || exit 1
cp formal/lookup_clear_top.sv "$out/rtl/"
cp formal/lookup_clear.sby "$out/"

start=$SECONDS
(cd "$out" && timeout "$limit" sby -d work -f lookup_clear.sby > proof.log 2>&1)
status=$?
seconds=$((SECONDS - start))
verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$out/proof.log" | tail -1)
grep "summary: engine\|summary: *failed\|Assert failed" "$out/proof.log" | sed 's/^SBY [0-9:]* //' | sort -u
if [ $status -eq 124 ]; then
    echo "FAIL: the proof${case:+ on $case} did not end within $limit s"
    exit 1
fi
if [ "$verdict" != PASS ]; then
    echo "FAIL: the proof${case:+ on $case} ended ${verdict:-without a verdict} after $seconds s"
    exit 1
fi
echo "ok: the proof${case:+ on $case} passed in $seconds s"
