#!/usr/bin/env bash
# Runs every check of a landing in turn and prints one closing line of
# passes and failures. A step that can't run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -40 "$logs/$name.log"
    fi
}

# A sign-off run exits 0 on PASS, OPEN and PARTIAL, and 1 or 2 otherwise
signoff_step() {
    local out=$1
    shift
    signoff run signoff/kalij_bridge.toml "$@" --out "$out"
}

step model make model-test
step vectors python3 model/make_vectors.py --check
step function signoff_step "$build/signoff/ci-function" --only lock,design,bench,mutants
step bench-extra make bench-extra
step bench-extra-case make bench-extra-case
step bench-survivor-cases make bench-survivor-cases
step bench-nominal-cases make bench-nominal-cases
step bench-read-cases make bench-read-cases
step bench-link-cases make bench-link-cases
step bench-sequence-cases make bench-sequence-cases
step bench-seed2-core-cases make bench-seed2-core-cases
step bench-seed2-rx-cases make bench-seed2-rx-cases
step bench-slew-cases make bench-slew-cases
step bench-rx-count-cases make bench-rx-count-cases
step bench-return-cases make bench-return-cases
step bench-pipe-cases make bench-pipe-cases
step bench-window make bench-window
step bench-window-case make bench-window-case
step bench-unit make bench-unit
step bench-unit-cases make bench-unit-cases
step bench-unit-far-reset-cases make bench-unit-far-reset-cases
step bench-unit-rx-case make bench-unit-rx-case
step flow make flow
step flow-report python3 scripts/check_flow_report.py --logs "$build/kalij_bridge/logs"
step flow-report-cases make flow-report-cases
step floorplan make check-floorplan
step floorplan-case make floorplan-case
step clocks make check-clocks
step hold-buffers make check-hold-buffers
step utilization make check-utilization
step early make early
step equivalence make equiv
step bench-gate make bench-gate
step bench-gate-synth make bench-gate GATE_NETLIST="$build/kalij_bridge/synth/kalij_bridge.v" GATE_DIR="$build/bench_gate_synth"
step xcheck make xcheck
step scan-shift make scan-shift

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
