#!/bin/bash
# ----------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts results
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: start $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL  $name ($((SECONDS - start)) s)"
        tail -n 40 "$log_dir/$name.log"
    fi
}

verdict() {
    # signoff's last line: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
    local config=$1
    shift
    signoff run "$config" "$@"
}

for step_name in ${CI_STEPS:-signoff-slice signoff-top place-slice early-slice early-top check-floorplan}; do
    case $step_name in
        signoff-slice)   step "$step_name" verdict signoff/dcs_slice.toml --only lock,design,bench,mutants ;;
        signoff-top)     step "$step_name" verdict signoff/dcs.toml --only lock,design,bench,mutants ;;
        place-slice)     step "$step_name" make ci-place-slice ;;
        early-slice)     step "$step_name" make early-slice ;;
        early-top)       step "$step_name" make early-top ;;
        check-floorplan) step "$step_name" make check-floorplan ;;
        *)               echo "ci: unknown step $step_name"; failed=$((failed + 1)) ;;
    esac
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
