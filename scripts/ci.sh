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

# release 2.0 from its patched copy: model, bench, and the flow through placement
step x8-source make --no-print-directory x8-source
step x8-model python3 -m unittest discover -s build/x8/source/model
step x8-model-cases python3 build/x8/source/model/make_cases.py --check
step x8-bench signoff run -j 8 signoff/dot_id_decoder_x8.toml --only lock,design,bench --out build/signoff/x8_bench
step x8-flow make --no-print-directory x8-place
step x8-flow-constraints make --no-print-directory x8-check-flow
step x8-equivalence make --no-print-directory x8-equiv
step x8-early make --no-print-directory x8-early
step x8-floorplan make --no-print-directory x8-check-floorplan
step x8-scan make --no-print-directory x8-check-scan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
