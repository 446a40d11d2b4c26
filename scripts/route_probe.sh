#!/usr/bin/env bash
# =============================================================================
# route_probe.sh : runs route_probe.tcl on a routed database
# =============================================================================
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"

: "${NSU_PROBE_ODB:?routed database (6_final.odb)}"
: "${NSU_PROBE_DIR:?output folder}"
export NSU_PROBE_ODB NSU_PROBE_DIR
export NSU_PROBE_WINDOW="${NSU_PROBE_WINDOW:-60 110 90 140}"
export NSU_PROBE_BUFFERS="${NSU_PROBE_BUFFERS:-30}"
export NSU_PROBE_AREA="${NSU_PROBE_AREA:-window}"
export NSU_PROBE_MARGIN="${NSU_PROBE_MARGIN:-5}"
export NSU_PROBE_ITER="${NSU_PROBE_ITER:-0}"
export NSU_PROBE_NDR="${NSU_PROBE_NDR:-off}"
export TMPDIR=/tmp

mkdir -p "$NSU_PROBE_DIR"
NSU_PROBE_CHECK=1 openroad -exit -no_init -threads 4 "$here/route_probe.tcl" \
  > "$NSU_PROBE_DIR/check_before.log" 2>&1
grep -c "violation type" "$NSU_PROBE_DIR/check_before.rpt" || true

NSU_PROBE_CHECK=0 /usr/bin/time -v openroad -exit -no_init -threads 4 "$here/route_probe.tcl" \
  > "$NSU_PROBE_DIR/route_probe.log" 2>&1
grep -E "FLW-110|DRT-0199|DRT-0267|Elapsed|Maximum resident" "$NSU_PROBE_DIR/route_probe.log"

# Untouched nets whose wires changed, by geometry. TAPER marks are left out
# of the comparison, because the route writes every segment of a net whose
# rule was taken off as TAPER.
python3 - "$NSU_PROBE_DIR" <<'PYTHON'
import re
import sys

folder = sys.argv[1]


def geometry(path):
    text = open(path).read()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    result = {}
    for block in nets.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        wires = block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else ""
        wires = re.sub(r"\bTAPER\b", "", wires)
        result[name.group(1)] = sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", wires))
    return result


touched = set(open(f"{folder}/touched_nets.txt").read().split())
before = geometry(f"{folder}/before.def")
after = geometry(f"{folder}/after.def")
changed = [name for name in before if name not in touched and before[name] != after.get(name)]
with open(f"{folder}/changed_nets.txt", "w") as file:
    file.write("".join(name + "\n" for name in changed))
print(f"untouched nets with changed wires: {len(changed)} of {len(before) - len(touched & set(before))}")
PYTHON
