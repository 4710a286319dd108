#!/bin/bash
# Buffer classes of routed cluster layouts
set -uo pipefail
cd "$(dirname "$0")/.."

# Name each layout as label=folder, the folder holding 10_route.def and 10_route.spef
layouts=${BUFFER_LAYOUTS:-"routed=build/ser_cluster"}
engine=${BUFFER_ENGINE:-build/ser_engine}
summary=${BUFFER_SUMMARY:-build/checks/buffer_classes.txt}
threads=${BUFFER_THREADS:-2}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Run the script on one part, showing its progress under the part's label
run() {
    local label=$1
    shift
    { env "$@" BUFFER_REPORT="$work/$label.txt" openroad -no_splash -threads "$threads" -exit scripts/buffer_classes.tcl 2>&1
      echo $? > "$work/$label.status"; } \
        | grep --line-buffered '^buffer_classes: ' | sed -u "s/^buffer_classes:/buffer_classes: $label:/"
}

# Run the engine first, then the layouts side by side
labels=(engine)
run engine BUFFER_PART=engine \
    BUFFER_ENGINE_NETLIST="$engine/synth/ser_engine.v" BUFFER_ENGINE_DEF="$engine/final/ser_engine.def"
for pair in $layouts; do
    label=${pair%%=*}
    folder=${pair#*=}
    echo "buffer_classes: starting $label from $folder"
    run "$label" BUFFER_PART=spine BUFFER_LABEL="$label" \
        BUFFER_DEF="$folder/10_route.def" BUFFER_SPEF="$folder/10_route.spef" \
        BUFFER_ENGINE_VIEWS="$engine/views" &
    labels+=("$label")
done
wait

# Stop on a failed run
failed=0
for label in "${labels[@]}"; do
    if [ "$(cat "$work/$label.status" 2>/dev/null)" != 0 ] || [ ! -s "$work/$label.txt" ]; then
        echo "buffer_classes: FAIL the run on $label failed"
        failed=1
    fi
done
[ "$failed" = 0 ] || exit 1

# Gather the tables
mkdir -p "$(dirname "$summary")"
for label in "${labels[@]:1}" engine; do
    cat "$work/$label.txt"
    echo
done > "$summary"
echo "buffer_classes: tables written to $summary"
