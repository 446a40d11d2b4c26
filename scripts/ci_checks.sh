#!/usr/bin/env bash
# =============================================================================
# ci_checks.sh : the checks that every landing runs
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/nsu.toml
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAILED"
  fi
}

# ---- function: lock, design, bench, mutants, coverage
step "signoff function" signoff run "$CONFIG" -j 8 --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out build/signoff/ci-function

# ---- flow through global placement
step "flow to global placement" make place

# ---- constraints and taps on the placed database
step "signoff early" signoff run "$CONFIG" --early "$(make -s placed-odb)" --out build/signoff/ci-early

# ---- floorplan and scan targets
step "floorplan targets" make check-floorplan

if [ "$failed" -ne 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
