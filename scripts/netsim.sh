#!/usr/bin/env bash
# =============================================================================
# netsim.sh : compiles and runs one netlist testbench in Icarus
# =============================================================================
set -uo pipefail

usage() {
  echo "usage: netsim.sh RUN_DIR TOP NETLIST CELLS 'MODELS' 'BENCH' [PLUSARG...]" >&2
  exit 2
}
[ $# -ge 6 ] || usage

run_dir="$1"
top="$2"
netlist="$3"
cells="$4"
read -r -a models <<< "$5"
read -r -a bench <<< "$6"
shift 6
plusargs=("$@")

for file in "$netlist" "$cells" "${models[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "netsim: missing input $file" >&2
    exit 1
  fi
done
mkdir -p "$run_dir"
log="$run_dir/sim.log"
start=$(date +%s)

# ---- Compile
if ! iverilog -g2012 -o "$run_dir/sim.vvp" -s "$top" -I "$run_dir" \
    "${bench[@]}" "$netlist" "${models[@]}" "$cells" > "$run_dir/compile.log" 2>&1; then
  tail -20 "$run_dir/compile.log"
  echo "netsim: compile failed, see $run_dir/compile.log" >&2
  exit 1
fi

# ---- Run
# A run that hangs is stopped after NETSIM_TIMEOUT seconds and fails.
timeout "${NETSIM_TIMEOUT:-1200}" vvp -n "$run_dir/sim.vvp" "${plusargs[@]}" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "^(MBIST|RESET|SCAN|STAGGER) |stuck-at" "$log" | head -80

if [ "$status" -ne 0 ]; then
  echo "netsim: vvp exited with $status after ${elapsed}s, see $log" >&2
  exit 1
fi
if grep -q -E "^[A-Z]+ (FAIL|ERROR)" "$log" || ! grep -q -E "^[A-Z]+ PASS$" "$log"; then
  echo "netsim: $top failed after ${elapsed}s, see $log" >&2
  exit 1
fi
echo "netsim: $top passed in ${elapsed}s"
