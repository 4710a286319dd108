#!/bin/sh
# Protocol model check
#
# check.sh [-b] [-D NAME=VALUE]... [-e SED]... [-d DEADLOCK] BUILD_DIR RUN MODEL EXPECT
# EXPECT is "pass", or the text of the property or error that must fail.
# -b builds the verifier and stops. A later run of the same configuration
# takes that verifier as it is.

set -u

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
deadlock=stuck
build_only=false
constants=""
edits=""
while getopts "bD:e:d:" option; do
  case $option in
    b) build_only=true ;;
    D) constants="$constants $OPTARG" ;;
    e) edits="$edits
$OPTARG" ;;
    d) deadlock=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 4 ]; then
  echo "usage: check.sh [-b] [-D NAME=VALUE]... [-e SED]... [-d DEADLOCK] BUILD_DIR RUN MODEL EXPECT" >&2
  exit 2
fi
build=$1
run=$2
model=$3
expect=$4

fail() {
  echo "$run: FAIL: $*"
  exit 1
}

mkdir -p "$build" || exit 1
rm -f "$build/$run.summary"
echo "$run: generating from $model"

# Set the sizes
cp "$model" "$build/$run.next.m" || fail "cannot read $model"
for constant in $constants; do
  name=${constant%%=*}
  value=${constant#*=}
  sed -i "s/^  $name : [^;]*;/  $name : $value;/" "$build/$run.next.m"
  grep -q "^  $name : $value;" "$build/$run.next.m" || fail "constant $name not found"
done

# Apply the mutation, which must change the model
if [ -n "$edits" ]; then
  before=$(cksum < "$build/$run.next.m")
  echo "$edits" | while read -r edit; do
    [ -n "$edit" ] && sed -i "$edit" "$build/$run.next.m"
  done
  [ "$before" != "$(cksum < "$build/$run.next.m")" ] || fail "mutation left the model unchanged"
fi

# Keep a verifier that was built from the same model and options
options="--threads $threads --deadlock-detection $deadlock"
{ echo "$options ${CC:-cc} -O2 -mcx16"; cat "$build/$run.next.m"; } > "$build/$run.next.key"
if [ -x "$build/$run" ] && cmp -s "$build/$run.next.key" "$build/$run.key"; then
  echo "$run: the verifier is up to date"
  rm -f "$build/$run.next.m" "$build/$run.next.key"
  touch "$build/$run"
else
  mv "$build/$run.next.m" "$build/$run.m"
  rm -f "$build/$run" "$build/$run.key"

  # Generate and compile the verifier
  echo "$run: generating the verifier ($threads threads)"
  rumur $options --output "$build/$run.c" "$build/$run.m" > "$build/$run.rumur.log" 2>&1 \
    || fail "rumur failed, see $build/$run.rumur.log"
  echo "$run: compiling"
  ${CC:-cc} -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread \
    > "$build/$run.cc.log" 2>&1 || fail "compiler failed, see $build/$run.cc.log"
  mv "$build/$run.next.key" "$build/$run.key"
fi
if $build_only; then
  echo "$run: verifier ready"
  exit 0
fi

# Explore the states
echo "$run: exploring, at most $limit s"
start=$(date +%s)
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ $status -eq 124 ] && fail "ran past $limit s"

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$build/$run.log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $build/$run.log (exit $status)"
reason=$(grep -A 2 -e "error trace for the error" -e "liveness property" "$build/$run.log" \
  | grep -v -e "error trace for the error" -e "^--$" -e "^[[:space:]]*$" | head -n 1 \
  | sed -e 's/^[[:space:]]*//' -e 's/:$//')

if [ "$expect" = pass ]; then
  [ $status -eq 0 ] || fail "${reason:-exit $status}"
  grep -q "No error found" "$build/$run.log" || fail "no result line in $build/$run.log"
  result=PASS
else
  [ $status -ne 0 ] || fail "expected to fail on $expect, but no error was found"
  case $reason in
    *"$expect"*) result="FAILS AS EXPECTED: $reason" ;;
    *) fail "expected $expect, found ${reason:-exit $status}" ;;
  esac
fi

echo "$run: $result, $states states, $seconds s"
printf '%s\t%s\t%s states\t%s s\n' "$run" "$result" "$states" "$seconds" > "$build/$run.summary"
