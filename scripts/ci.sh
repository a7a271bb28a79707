#!/usr/bin/env bash
set -uo pipefail

run=${RUN:-ci}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

step function make --no-print-directory function RUN="$run"
step model python3 -m unittest discover -s model
step model-cases python3 model/make_cases.py --check
step flow make --no-print-directory place RUN="$run"
step flow-constraints make --no-print-directory check-flow RUN="$run"
step equivalence make --no-print-directory equiv RUN="$run"
step early make --no-print-directory early RUN="$run"
step floorplan make --no-print-directory check-floorplan RUN="$run"
step floorplan-bad-input make --no-print-directory check-floorplan-case RUN="$run"
step withdrawn-macro make --no-print-directory check-withdrawn RUN="$run"
step scan make --no-print-directory check-scan RUN="$run"
step reset make --no-print-directory check-reset RUN="$run"
step latency make --no-print-directory check-latency RUN="$run"
step scan-bad-input make --no-print-directory check-scan-case RUN="$run"
step reset-bad-input make --no-print-directory check-reset-case RUN="$run"

# release 1.1 from its patched copy: model, bench, proof and the full count on the RTL
step eco-source make --no-print-directory eco-source
step eco-model python3 -m unittest discover -s build/flow/release_1_1/source/model
step eco-bench signoff run -j 8 signoff/dot_id_decoder_1_1.toml --only lock,design,bench --out build/signoff/release_1_1_bench
step eco-proof make --no-print-directory eco-prove
step eco-proof-bad-input make --no-print-directory eco-prove-case
step eco-saturation make --no-print-directory eco-saturation-rtl
step eco-saturation-bad-input make --no-print-directory eco-saturation-rtl-case
step eco-term-mutants make --no-print-directory eco-term-mutants
step eco-term-mutants-bad-input make --no-print-directory eco-term-mutants-case

# release 2.0: its patch still applies to the tree
step x8-source make --no-print-directory x8-source

# release 2.3 from its patched copy: model, bench, the claim rule on the RTL, and the flow
# through placement with the spare clusters and the metal revision cells
step r23-source make --no-print-directory r23-source
step r23-model python3 -m unittest discover -s build/r23/source/model
step r23-model-cases python3 build/r23/source/model/make_cases.py --check
step r23-bench signoff run -j 8 signoff/dot_id_decoder_2_3.toml --only lock,design,bench --out build/signoff/r23_bench
step r23-claims make --no-print-directory r23-claims-rtl
step r23-flow make --no-print-directory r23-place
step r23-flow-constraints make --no-print-directory r23-check-flow
step r23-equivalence make --no-print-directory r23-equiv
step r23-early make --no-print-directory r23-early
step r23-floorplan make --no-print-directory r23-check-floorplan
step r23-scan make --no-print-directory r23-check-scan

# release 3.1 from its patched copy: model, bench, its store test on the RTL of 3.0, claim
# rule and the mutants of its term on the RTL, and the flow through placement in the smaller
# outline
step r31-source make --no-print-directory r31-source
step r31-model python3 -m unittest discover -s build/r31/source/model
step r31-model-cases python3 build/r31/source/model/make_cases.py --check
step r31-bench signoff run -j 8 signoff/dot_id_decoder_3_1.toml --only lock,design,bench --out build/signoff/r31_bench
step r31-store-rate-bad-input make --no-print-directory r31-parity-case
step r31-rate-rows-bad-input make --no-print-directory r31-rate-rows-case
step macro-balance make --no-print-directory macro-balance
step macro-balance-bad-input make --no-print-directory macro-balance-case
step r31-claims make --no-print-directory r31-claims-rtl
step r31-claim-mutants make --no-print-directory r31-claim-mutants
step r31-claim-mutants-bad-input make --no-print-directory r31-claim-mutants-case
step r31-flow make --no-print-directory r31-place
step r31-flow-constraints make --no-print-directory r31-check-flow
step r31-equivalence make --no-print-directory r31-equiv
step r31-early make --no-print-directory r31-early
step r31-floorplan make --no-print-directory r31-check-floorplan
step r31-scan make --no-print-directory r31-check-scan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
