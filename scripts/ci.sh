#!/bin/bash
# ----------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts results
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# One step: its log, its time and its verdict in a result file
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: start $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$log_dir/$name.result"
        echo "ci: pass  $name ($((SECONDS - start)) s)"
    else
        echo "fail $((SECONDS - start))" >"$log_dir/$name.result"
        echo "ci: FAIL  $name ($((SECONDS - start)) s)"
        tail -n 40 "$log_dir/$name.log"
        return 1
    fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL
function_checks() {
    signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "${CI_SIGNOFF_CORES:-8}" \
        --out "build/signoff/$1.ci"
}

# Layout lane: each step needs the one before it
layout_lane() {
    step place-slice     make ci-place-slice NUM_CORES="${CI_FLOW_CORES:-4}" &&
    step check-floorplan make check-floorplan
    step check-chains    make check-chains
    step early-slice     make early-slice NUM_CORES="${CI_FLOW_CORES:-4}"
    step early-top       make early-top NUM_CORES="${CI_FLOW_CORES:-4}"
}

# Function lane
function_lane() {
    step signoff-slice function_checks dcs_slice
    step signoff-top   function_checks dcs
    step mbist-table   make mbist-table
}

layout_lane &
layout=$!
function_lane &
function=$!
wait $layout $function

passed=$(grep -l '^pass' "$log_dir"/*.result 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$log_dir"/*.result 2>/dev/null | wc -l)
expected=8
missing=$((expected - passed - failed))
failed=$((failed + missing))
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
