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

# release 2.1 from its patched copy: model, bench, and the flow through placement with the
# spare clusters and the metal revision cells
step r21-source make --no-print-directory r21-source
step r21-model python3 -m unittest discover -s build/r21/source/model
step r21-model-cases python3 build/r21/source/model/make_cases.py --check
step r21-bench signoff run -j 8 signoff/dot_id_decoder_2_1.toml --only lock,design,bench --out build/signoff/r21_bench
step r21-flow make --no-print-directory r21-place
step r21-flow-constraints make --no-print-directory r21-check-flow
step r21-equivalence make --no-print-directory r21-equiv
step r21-early make --no-print-directory r21-early
step r21-floorplan make --no-print-directory r21-check-floorplan
step r21-scan make --no-print-directory r21-check-scan

# release 2.2 from its patched copy: model, bench, and the new claim cases, which pass on its
# RTL and fail on that of 2.1
step r22-source make --no-print-directory r22-source
step r22-model python3 -m unittest discover -s build/r22/source/model
step r22-model-cases python3 build/r22/source/model/make_cases.py --check
step r22-bench signoff run -j 8 signoff/dot_id_decoder_2_2.toml --only lock,design,bench --out build/signoff/r22_bench
step r22-claims make --no-print-directory r22-claims-rtl
step r22-claims-on-2.1 make --no-print-directory r22-claims-rtl-21

# release 3.0 from its patched copy: model, bench, claim rule and the mutants of its term on the
# RTL, and the flow through placement in the smaller outline
step r30-source make --no-print-directory r30-source
step r30-model python3 -m unittest discover -s build/r30/source/model
step r30-model-cases python3 build/r30/source/model/make_cases.py --check
step r30-bench signoff run -j 8 signoff/dot_id_decoder_3_0.toml --only lock,design,bench --out build/signoff/r30_bench
step r30-claims make --no-print-directory r30-claims-rtl
step r30-claim-mutants make --no-print-directory r30-claim-mutants
step r30-claim-mutants-bad-input make --no-print-directory r30-claim-mutants-case
step r30-flow make --no-print-directory r30-place
step r30-flow-constraints make --no-print-directory r30-check-flow
step r30-equivalence make --no-print-directory r30-equiv
step r30-early make --no-print-directory r30-early
step r30-floorplan make --no-print-directory r30-check-floorplan
step r30-scan make --no-print-directory r30-check-scan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
