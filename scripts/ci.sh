#!/bin/bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and count its outcome
step() {
    local name=$1
    shift
    echo "=== ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Judge a sign-off run by its verdict line, since OPEN and PARTIAL exit 0 too
signoff_step() {
    local log=build/ci/$1.log
    shift
    signoff run "$@" -j "$jobs" > "$log" 2>&1
    local status=$?
    cat "$log"
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
    if [ -z "$verdict" ]; then
        echo "no verdict line in $log"
        return 1
    fi
    [ "$status" -eq 0 ] && ! grep -qE '^SIGNOFF (FAIL|ERROR)' <<<"$verdict"
}

# Check the function of both levels
step "engine lock, design, bench, coverage, mutants" signoff_step engine_function signoff/ser_engine.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine_function
step "cluster lock, design, bench, coverage, mutants" signoff_step cluster_function signoff/ser_cluster.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster_function

# Synthesize and place the engine, check its floorplan and prove its netlist
step "engine synthesis and placement" make ci-flow
step "engine floorplan and scan rules" make ci-floorplan
step "engine equivalence" make ci-equivalence

# Place the cluster on the engine's abstract
step "cluster synthesis and placement" make cluster
step "cluster floorplan, scan and SLVT rules" make check_cluster

# Flush every scan chain and check the control outputs after reset
step "scan shift simulation" make scan-shift
step "four-state reset simulation" make four-state

# Hold each level's constraints to its limits
step "engine early sign-off" signoff_step engine_early signoff/ser_engine.toml \
    --early build/ser_engine/7_detail.def --out build/signoff/ci_engine_early
step "cluster early sign-off" signoff_step cluster_early signoff/ser_cluster.toml \
    --early build/ser_cluster/7_detail.def --out build/signoff/ci_cluster_early

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
