#!/bin/sh
# =============================================================================
# check.sh : build and run one model checker
# =============================================================================
#
# Usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the checker must stop on.

set -u

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}
mkdir -p "$build" || exit 1

# ---- Variant source ---------------------------------------------------------

source="$build/$name.m"
cp "$model" "$source" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $constant *: .*;" "$source")
  if [ "$count" != 1 ]; then
    echo "$name: constant $constant found $count times in $model"
    exit 1
  fi
  sed -i "s/^\(  $constant *: \)[^;]*;/\1$value;/" "$source"
done

# ---- Verifier ---------------------------------------------------------------

rumur --quiet --threads "$threads" --deadlock-detection stuck \
      --output "$build/$name.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# ---- Run --------------------------------------------------------------------

log="$build/$name.log"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

if [ "$status" = 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, ${states:-?} states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, exit status $status, see $log"
  grep -A 2 "error trace for the error" "$log" | tail -n 1
  exit 1
fi

if [ "$status" != 0 ] && grep -q "error(s) found" "$log" &&
   grep -A 2 "error trace for the error" "$log" | grep -qF "$expect"; then
  echo "$name: fails as expected (\"$expect\"), ${states:-?} states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", exit status $status, see $log"
grep -A 2 "error trace for the error" "$log" | tail -n 1
exit 1
