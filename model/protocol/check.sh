#!/bin/sh
# Protocol model check
#
# check.sh [-D NAME=VALUE]... [-e SED]... [-d DEADLOCK] BUILD_DIR RUN MODEL EXPECT
# EXPECT is "pass", or the text of the property or error that must fail.

set -u

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
deadlock=stuck
constants=""
edits=""
while getopts "D:e:d:" option; do
  case $option in
    D) constants="$constants $OPTARG" ;;
    e) edits="$edits
$OPTARG" ;;
    d) deadlock=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 4 ]; then
  echo "usage: check.sh [-D NAME=VALUE]... [-e SED]... [-d DEADLOCK] BUILD_DIR RUN MODEL EXPECT" >&2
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
cp "$model" "$build/$run.m" || fail "cannot read $model"
for constant in $constants; do
  name=${constant%%=*}
  value=${constant#*=}
  sed -i "s/^  $name : [^;]*;/  $name : $value;/" "$build/$run.m"
  grep -q "^  $name : $value;" "$build/$run.m" || fail "constant $name not found"
done

# Apply the mutation, which must change the model
if [ -n "$edits" ]; then
  before=$(cksum < "$build/$run.m")
  echo "$edits" | while read -r edit; do
    [ -n "$edit" ] && sed -i "$edit" "$build/$run.m"
  done
  [ "$before" != "$(cksum < "$build/$run.m")" ] || fail "mutation left the model unchanged"
fi

# Generate and compile the verifier
echo "$run: generating the verifier ($threads threads)"
rumur --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$build/$run.c" "$build/$run.m" > "$build/$run.rumur.log" 2>&1 \
  || fail "rumur failed, see $build/$run.rumur.log"
echo "$run: compiling"
${CC:-cc} -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread \
  > "$build/$run.cc.log" 2>&1 || fail "compiler failed, see $build/$run.cc.log"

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
