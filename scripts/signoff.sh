#!/bin/bash
# Sign-off of the whole design, in each speed grade
# For the 1.0625 GHz grade (g1062): builds the engine to GDS with its ECO and
# the cluster around it, and runs the sign-off command on the engine and then
# on the cluster. Then the same for the 1.125 GHz grade (g1125), whose engine
# has no ECO. Then the project's own checks, for each grade. An own check that
# fails is open if signoff/pending lists its key (a key without a colon, with
# the grade's suffix _g1125 for the 1.125 GHz grade), and a failure otherwise.
# The last line says whether the design is signed off. The exit status is 1 on
# a failure, and under the release bars on any open item too.
#   SIGNOFF_GRADES  the grades, in order (default "g1062 g1125")
#   SIGNOFF_JOBS    cores for each sign-off run (default 6)
#   SIGNOFF_RECORD  set to 1 to write each run's figures to runs/signoff.csv
#   SIGNOFF_RELEASE set to 1 to run each level under the release bars, which
#                   admit no open item and compare the figures with
#                   runs/signoff.csv
#   ECO             the metal-only ECO applied to the 1.0625 GHz grade's engine
#                   (default eco1, eco/); empty to sign off that engine as its
#                   layout stages leave it
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}
eco=${ECO-eco1}
grades=${SIGNOFF_GRADES:-g1062 g1125}
for grade in $grades; do
    case $grade in
        g1062|g1125) ;;
        *) echo "signoff: FAIL no such grade $grade"; exit 1 ;;
    esac
done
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

# One sign-off at a time
# A second run of a level empties the folder that the first one writes.
exec 9> build/checks/signoff.lock
if ! flock -n 9; then
    note "FAIL  another make signoff holds build/checks/signoff.lock"
    exit 1
fi

# Build and sign off one grade: its name
# The sign-off command reads the grade's variables from its configurations, so
# those that make exports are taken out of its environment.
signoff_grade() {
    local grade=$1 suffix="" build=build grade_eco=$eco
    if [ "$grade" != g1062 ]; then
        suffix=_$grade
        build=build/$grade
        grade_eco=
    fi
    local engine_level=ser_engine$suffix${grade_eco:+_$grade_eco}
    local cluster_level=ser_cluster$suffix

    # Build the engine to GDS, apply its ECO, then build the cluster around it
    echo "=== signoff: $grade: building the engine${grade_eco:+, applying $grade_eco} and building the cluster"
    if ! make "GRADE=$grade" final; then
        note "FAIL  build $grade: the engine did not reach GDS"
        return 1
    fi
    if [ -n "$grade_eco" ] && ! make "GRADE=$grade" "ECO=$grade_eco" "$grade_eco"; then
        note "FAIL  build $grade: $grade_eco did not reach GDS"
        return 1
    fi
    if ! make "GRADE=$grade" "ECO=$grade_eco" cluster_final; then
        note "FAIL  build $grade: the cluster did not reach GDS"
        return 1
    fi

    # The engine GDS that both runs judge
    # The cluster's GDS merges the engine's, and the cluster's levels check
    # looks for an engine run on that same file, so it must not change between
    # the runs.
    local engine_gds=$build/ser_engine/${grade_eco:-final}/ser_engine.gds
    local engine_sha merged_sha
    engine_sha=$(sha256sum "$engine_gds" | cut -d' ' -f1)
    merged_sha=$(head -1 "$build/ser_cluster/final/ser_cluster.gds.sha256" | cut -d' ' -f1)
    note "info  $grade: engine GDS $engine_sha"
    if [ "$engine_sha" != "$merged_sha" ]; then
        note "FAIL  $grade: the cluster's GDS merged another engine GDS ($merged_sha)"
        return 1
    fi

    # The sign-off command, engine first, since the cluster's levels check reads its run
    local level log status verdict
    for level in "$engine_level" "$cluster_level"; do
        if [ "$(sha256sum "$engine_gds" | cut -d' ' -f1)" != "$engine_sha" ]; then
            note "FAIL  $grade: the engine GDS changed before the $level run"
            return 1
        fi
        log=build/checks/signoff_$level.log
        echo "=== signoff: signoff run signoff/$level.toml"
        env -u SER_CLK_PERIOD_PS -u SER_ENGINE_BUDGET -u SER_PORT_INPUT_PS -u SER_PORT_OUTPUT_PS \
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
}

for grade in $grades; do
    if ! signoff_grade "$grade"; then
        exit 1
    fi
done

# The project's own checks, each under the key that signoff/pending lists it by
# Under the release bars a check that fails is a failure, listed or not.
own_check() {
    local key=$1 grade=$2
    shift 2
    local log=build/checks/signoff_own_$key.log
    echo "=== signoff: $key ($*)"
    "$@" > "$log" 2>&1
    local status=$?
    tail -20 "$log"
    if [ "$status" -eq 0 ]; then
        note "ok    $key"
    elif [ "${#release[@]}" -gt 0 ]; then
        note "FAIL  $key: fails (exit $status) under the release bars, see $log"
        signed=0
        broken=1
    elif grep -qE "^$key[[:space:]]" signoff/pending; then
        note "open  $key: fails (exit $status), listed in signoff/pending, see $log"
        signed=0
    else
        note "FAIL  $key: fails (exit $status) and is not listed in signoff/pending, see $log"
        signed=0
        broken=1
    fi
}

for grade in $grades; do
    suffix=
    grade_eco=$eco
    if [ "$grade" != g1062 ]; then
        suffix=_$grade
        grade_eco=
    fi
    own_check "flat_timing$suffix" "$grade" make "GRADE=$grade" "ECO=$grade_eco" flat-timing
    own_check "clock_targets$suffix" "$grade" make "GRADE=$grade" "ECO=$grade_eco" clock-targets
    own_check "cluster_ir$suffix" "$grade" make "GRADE=$grade" "ECO=$grade_eco" cluster-ir
    own_check "spine_cells$suffix" "$grade" make "GRADE=$grade" spine-cells
    own_check "floorplan$suffix" "$grade" make "GRADE=$grade" check_cluster
    own_check "scan_shift$suffix" "$grade" make "GRADE=$grade" scan-shift
    own_check "four_state$suffix" "$grade" make "GRADE=$grade" four-state
done

echo "=== signoff: summary"
cat "$summary"
if [ "${#release[@]}" -gt 0 ] && [ "$signed" -ne 1 ]; then
    echo "signoff: FAIL under the release bars, which admit no open item; the design is not released"
    exit 1
elif [ "$broken" -eq 1 ]; then
    echo "signoff: FAIL, a check failed that signoff/pending does not list"
    exit 1
elif [ "$signed" -eq 1 ]; then
    echo "signoff: the design is signed off"
else
    echo "signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending"
fi
