#!/usr/bin/env bash
# =============================================================================
# run_cases.sh : runs the H6 cases and lists their results
# =============================================================================
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: run_cases.sh RUN_DIR 'CASES' 'KNOWN' TIMEOUT_S" >&2
  exit 2
fi
run_dir="$1"
read -r -a cases <<< "$2"
read -r -a known <<< "$3"
timeout_s="$4"
simv="$run_dir/simv"

if [ ! -x "$simv" ]; then
  echo "run_cases: no simulator at $simv" >&2
  exit 1
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "run_cases: no cases given" >&2
  exit 1
fi

# Runs
table="$run_dir/results.txt"
: > "$table"
status=0
missed=()
for name in "${cases[@]}"; do
  log="$run_dir/$name.log"
  expected=PASS
  [[ " ${known[*]} " == *" $name "* ]] && expected=FAIL

  start=$(date +%s.%N)
  timeout "$timeout_s" "$simv" +test=h6 +h6="$name" > "$log" 2>&1
  code=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

  line=$(grep -m1 "^H6 CASE $name " "$log")
  result=$(echo "$line" | awk '{print $4}')
  figure=$(echo "$line" | cut -d' ' -f5-)

  # A case that reports PASS must also end with the testbench's own verdict.
  if [ "$result" = PASS ] && ! grep -q '^BENCH PASS' "$log"; then
    result=FAIL
    figure="$figure, testbench verdict not PASS"
  fi
  if [ $code -ne 0 ]; then
    result=ERROR
    figure="exit status $code, see $log"
  elif [ -z "$result" ]; then
    result=ERROR
    figure="no result line, see $log"
  fi

  if [ "$result" = "$expected" ] && [ "$expected" = FAIL ]; then
    verdict="known miss"
    missed+=("$name")
  elif [ "$result" = "$expected" ]; then
    verdict="as expected"
  else
    verdict="UNEXPECTED"
    status=1
  fi
  printf '%-18s %-8s %-8s %7.1f  %-12s %s\n' "$name" "$expected" "$result" "$seconds" "$verdict" "$figure" >> "$table"
done

# Listing
printf '%-18s %-8s %-8s %7s  %-12s %s\n' case expected result seconds verdict figure
cat "$table"
if [ $status -ne 0 ]; then
  echo "h6-cases: FAIL, a case differs from its expected result"
else
  echo "h6-cases: every case as expected, known misses: ${missed[*]:-none}"
fi
exit $status
