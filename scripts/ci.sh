#!/bin/bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Share the threads between three lanes that run side by side
jobs=${CI_JOBS:-12}
share=$((jobs / 3))
[ "$share" -ge 1 ] || share=1
early_jobs=$((share / 2))
[ "$early_jobs" -ge 1 ] || early_jobs=1
flow_threads="SYNTH_THREADS=$share LAYOUT_THREADS=$share EQUIVALENCE_THREADS=$share"
export SIMULATE_THREADS=$share

steps=build/ci/steps
rm -rf "$steps" && mkdir -p "$steps"
touch "$steps/results.tsv"
expected=16
start_all=$SECONDS

# Run one named step with its output in its own log, then print the log whole
# Lanes print under a lock, so that the output of two steps never interleaves.
step() {
    local name=$1
    shift
    local file=$steps/$(tr -c 'a-z0-9\n' '_' <<<"$name")
    echo "=== ci: $name started"
    local start=$SECONDS
    "$@" > "$file.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local result=passed
    [ "$status" -eq 0 ] || result=FAILED
    {
        flock 9
        echo "=== ci: $name"
        cat "$file.log"
        echo "=== ci: $name $result in $seconds s"
        printf '%s\t%s\t%s\n' "$result" "$seconds" "$name" >> "$steps/results.tsv"
    } 9> "$steps/print.lock"
    return "$status"
}

# Judge a sign-off run by its verdict line, since OPEN and PARTIAL exit 0 too
signoff_step() {
    local log=build/ci/$1.log
    shift
    signoff run "$@" > "$log" 2>&1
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

# Check the function of each level, one lane each
engine_function() {
    step "engine lock, design, bench, coverage, mutants" signoff_step engine_function signoff/ser_engine.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine_function -j "$share"
    step "sign-off configurations of the ECO and the 1.125 GHz grade" other_configs
    step "speed grade variables" grade_variables
}

# The ECO'd engine's and the 1.125 GHz grade's sign-off configurations are
# read, since CI routes no level to run them
other_configs() {
    local config status=0
    for config in signoff/ser_engine_eco1.toml signoff/ser_engine_g1125.toml signoff/ser_cluster_g1125.toml; do
        echo "$config"
        signoff validate "$config" || status=1
    done
    return "$status"
}

# Each grade's variables are read from its configurations, and a cluster
# configuration of another period is rejected
grade_variables() {
    local status=0
    python3 scripts/grade_vars.py signoff/ser_engine.toml signoff/ser_cluster.toml || status=1
    python3 scripts/grade_vars.py signoff/ser_engine_eco1.toml signoff/ser_cluster.toml || status=1
    python3 scripts/grade_vars.py signoff/ser_engine_g1125.toml signoff/ser_cluster_g1125.toml || status=1
    local log=build/ci/grade_vars_mixed.log
    python3 scripts/grade_vars.py signoff/ser_engine_g1125.toml signoff/ser_cluster.toml > "$log" 2>&1
    if [ $? -eq 1 ] && grep -q 'SER_CLK_PERIOD_PS is 888 in one configuration and 941' "$log"; then
        echo "configurations of two grades rejected: $(cat "$log")"
    else
        echo "the grade's variables were read from configurations of two grades, see $log"
        status=1
    fi
    return "$status"
}

cluster_function() {
    step "cluster lock, design, bench, coverage, mutants" signoff_step cluster_function signoff/ser_cluster.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster_function -j "$share"
    step "STATUS and CTRL crossings with late synchronizers" make status-coherence
}

# Build and check the layout in the third lane
# Every make call of the lane runs alone, because the stamps of two calls at
# once would race.
layout() {
    # Synthesize and place the engine, check its floorplan and prove its netlist
    step "engine synthesis and placement" make ci-flow $flow_threads
    step "engine floorplan and scan rules" make ci-floorplan $flow_threads
    step "engine equivalence" make ci-equivalence $flow_threads

    # Place the cluster on the engine's abstract
    step "cluster synthesis and placement" make cluster $flow_threads
    step "cluster floorplan, scan and SLVT rules" make check_cluster $flow_threads

    # Flush every scan chain and check the control outputs after reset
    step "scan shift simulation" make scan-shift $flow_threads
    step "four-state reset simulation" make four-state $flow_threads

    # Hold each level's constraints to its limits, both levels at once
    step "engine early sign-off" signoff_step engine_early signoff/ser_engine.toml \
        --early build/ser_engine/7_detail.def --out build/signoff/ci_engine_early -j "$early_jobs" &
    step "cluster early sign-off" signoff_step cluster_early signoff/ser_cluster.toml \
        --early build/ser_cluster/7_detail.def --out build/signoff/ci_cluster_early -j "$early_jobs" &
    wait

    # Synthesize and place the 1.125 GHz grade's engine, and hold its constraints to the grade's limits
    step "1.125 GHz engine synthesis and placement" make GRADE=g1125 ci-flow $flow_threads
    step "1.125 GHz engine early sign-off" signoff_step engine_early_g1125 signoff/ser_engine_g1125.toml \
        --early build/g1125/ser_engine/7_detail.def --out build/signoff/ci_engine_early_g1125 -j "$share"
}

echo "ci: three lanes of $share threads each"
engine_function &
cluster_function &
layout &
wait

# Count the steps, and fail a step that never reported
echo
echo "ci: seconds  step"
sort -t $'\t' -k2,2nr "$steps/results.tsv" | awk -F '\t' '{ printf "ci: %7d  %s (%s)\n", $2, $3, $1 }'
echo "ci: $((SECONDS - start_all)) s in all"
passed=$(grep -c '^passed' "$steps/results.tsv")
failed=$(grep -c '^FAILED' "$steps/results.tsv")
reported=$((passed + failed))
if [ "$reported" -lt "$expected" ]; then
    echo "ci: $((expected - reported)) of $expected steps gave no result"
    failed=$((expected - passed))
elif [ "$reported" -gt "$expected" ]; then
    echo "ci: $reported steps reported, $expected expected"
    failed=$((failed + 1))
fi
grep '^FAILED' "$steps/results.tsv" | cut -f3 | sed 's/^/ci: failed: /'
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
