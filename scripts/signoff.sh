#!/bin/bash
# Sign-off of the whole design
# Builds the engine to GDS with its ECO and the cluster around it, runs the
# sign-off command on the engine and then on the cluster, and then the
# project's own checks. An own check that fails is
# open if signoff/pending lists its key (a key without a colon), and a failure
# otherwise. The last line says whether the design is signed off.
#   SIGNOFF_JOBS    cores for each sign-off run (default 6)
#   SIGNOFF_RECORD  set to 1 to write each run's figures to runs/signoff.csv
#   SIGNOFF_RELEASE set to 1 to run each level under the release bars, which
#                   admit no open item and compare the figures with
#                   runs/signoff.csv
#   ECO             the metal-only ECO applied to the engine's layout (default
#                   eco1, eco/); empty to sign off the engine as its layout
#                   stages leave it
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}
eco=${ECO-eco1}
engine_level=ser_engine${eco:+_$eco}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
release=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    if [ "${#record[@]}" -gt 0 ]; then
        echo "signoff: FAIL SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other: a release run compares the record"
        exit 1
    fi
    release=(--release)
fi
mkdir -p build/checks
summary=build/checks/signoff_summary.txt
: > "$summary"
signed=1
broken=0

note() {
    echo "$*" | tee -a "$summary"
}

# Build the engine to GDS, apply its ECO, then build the cluster around it
echo "=== signoff: building the engine${eco:+, applying $eco} and building the cluster"
if ! make final; then
    note "FAIL  build: the engine did not reach GDS"
    exit 1
fi
if [ -n "$eco" ] && ! make "ECO=$eco" "$eco"; then
    note "FAIL  build: $eco did not reach GDS"
    exit 1
fi
if ! make "ECO=$eco" cluster_final; then
    note "FAIL  build: the cluster did not reach GDS"
    exit 1
fi

# One sign-off at a time
# A second run of a level empties the folder that the first one writes.
exec 9> build/checks/signoff.lock
if ! flock -n 9; then
    note "FAIL  another make signoff holds build/checks/signoff.lock"
    exit 1
fi

# The engine GDS that both runs judge
# The cluster's GDS merges the engine's, and the cluster's levels check looks
# for an engine run on that same file, so it must not change between the runs.
engine_gds=build/ser_engine/${eco:-final}/ser_engine.gds
engine_sha=$(sha256sum "$engine_gds" | cut -d' ' -f1)
merged_sha=$(head -1 build/ser_cluster/final/ser_cluster.gds.sha256 | cut -d' ' -f1)
note "info  engine GDS $engine_sha"
if [ "$engine_sha" != "$merged_sha" ]; then
    note "FAIL  the cluster's GDS merged another engine GDS ($merged_sha)"
    exit 1
fi

# The sign-off command, engine first, since the cluster's levels check reads its run
for level in "$engine_level" ser_cluster; do
    if [ "$(sha256sum "$engine_gds" | cut -d' ' -f1)" != "$engine_sha" ]; then
        note "FAIL  the engine GDS changed before the $level run"
        exit 1
    fi
    log=build/checks/signoff_$level.log
    echo "=== signoff: signoff run signoff/$level.toml"
    signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" "${release[@]}" > "$log" 2>&1
    status=$?
    cat "$log"
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
    case "$verdict" in
        "SIGNOFF PASS"*)
            note "ok    $level: $verdict" ;;
        "SIGNOFF OPEN"*)
            note "open  $level: $verdict"
            signed=0 ;;
        "")
            note "FAIL  $level: no verdict line (exit $status), see $log"
            signed=0
            broken=1 ;;
        *)
            note "FAIL  $level: $verdict (exit $status)${release:+, under the release bars}"
            signed=0
            broken=1 ;;
    esac
done

# The project's own checks, each under the key that signoff/pending lists it by
own_check() {
    local key=$1
    shift
    local log=build/checks/signoff_own_$key.log
    echo "=== signoff: $key ($*)"
    "$@" > "$log" 2>&1
    local status=$?
    tail -20 "$log"
    if [ "$status" -eq 0 ]; then
        note "ok    $key"
    elif grep -qE "^$key[[:space:]]" signoff/pending; then
        note "open  $key: fails (exit $status), listed in signoff/pending, see $log"
        signed=0
    else
        note "FAIL  $key: fails (exit $status) and is not listed in signoff/pending, see $log"
        signed=0
        broken=1
    fi
}

own_check flat_timing make "ECO=$eco" flat-timing
own_check clock_targets make "ECO=$eco" clock-targets
own_check cluster_ir make "ECO=$eco" cluster-ir
own_check spine_cells make spine-cells
own_check floorplan make check_cluster
own_check scan_shift make scan-shift
own_check four_state make four-state

echo "=== signoff: summary"
cat "$summary"
if [ "$broken" -eq 1 ] && [ "${#release[@]}" -gt 0 ]; then
    echo "signoff: FAIL under the release bars, which admit no open item; the design is not released"
elif [ "$broken" -eq 1 ]; then
    echo "signoff: FAIL, a check failed that signoff/pending does not list"
    exit 1
elif [ "$signed" -eq 1 ]; then
    echo "signoff: the design is signed off"
else
    echo "signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending"
fi
