#!/usr/bin/env bash
# CI steps

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

# Run one step, keeping its log and its verdict
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

step unit-tests make --no-print-directory ci-units
step function make --no-print-directory ci-function
step chip-runs make --no-print-directory ci-chip-runs
step lockstep make --no-print-directory lockstep
step lockstep-selftest make --no-print-directory lockstep-selftest
step flow make --no-print-directory gplace-ci
step early make --no-print-directory ci-early
step own-checks make --no-print-directory own-checks-selftest

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
