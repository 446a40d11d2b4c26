#!/usr/bin/env bash
# =============================================================================
# signoff.sh : whole flow, sign-off and the project's own scripts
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

# ---- the new RTL's full flow, release 1.0's placed database for [frozen],
# and the views
step "flow to GDS" make finish
step "frozen start" make start-place
step "frozen start digest" make check-start-place
step "supply sources" make sources
step "hand-off views" make views

# ---- sign-off, rebuild workload, then shift workload for power and IR
step "signoff" signoff run "$CONFIG" --record --out build/signoff/nsu
step "signoff shift IR" signoff run "$CONFIG" -D workload=shift --only power,ir --out build/signoff/nsu-shift
step "IR maps" make ir-maps IR_MAPS=build/views IR_LAYOUT="the final GDS"

# ---- the project's own scripts on the final database and netlist
step "floorplan and scan targets" make check-final
step "clock tree" make check-clock-tree CLOCK_ODB=build/nsu/results/asap7/nsu/base/6_final.odb \
  CLOCK_SPEF=build/nsu/results/asap7/nsu/base/6_final.spef
step "scan shift simulation" make scan-sim
step "stagger simulation" make stagger-sim
step "MBIST simulation" make mbist-sim
step "four-state reset simulation" make reset-sim
step "SLVT share" make slvt-share

if [ "$failed" -ne 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
