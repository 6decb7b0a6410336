#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/ci
mkdir -p "$logs"
threads=${CI_THREADS:-8}
passed=0
failed=0

# run one check, keep its log, and show the tail of a failure
check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED after $((SECONDS - start)) s"
        tail -40 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# tools the checks need
check tools bash -c 'for tool in signoff verilator yosys openroad python3 klayout; do command -v $tool || { echo "missing $tool"; exit 1; }; done'

check model make model-test
check unit env UNIT_THREADS=2 tests/unit/run_all.sh
check bench make bench SIGNOFF_THREADS=$threads
check coverage make coverage SIGNOFF_THREADS=$threads
check mutants make mutants SIGNOFF_THREADS=$threads
check place make place THREADS=$threads
check early make early SIGNOFF_THREADS=$threads
check floorplan make check-floorplan
check floorplan_bad_input make check-floorplan-fails
check scan_bad_inputs make scan-def-fails chain-tails-fails
check flow_bad_inputs make check-flow-fails

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
