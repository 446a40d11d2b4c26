#!/usr/bin/env python3
# =============================================================================
# slvt_share.py : SLVT share and cell area of a netlist
# =============================================================================
import argparse
import collections
import glob
import os
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        kind = None
        area = 0.0
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, area = words[1], None, 0.0
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    area = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    masters[name] = (kind, area)
                    name = None
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = args.lef or (glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                             glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    if not os.path.isfile(args.netlist):
        print(f"SLVT ERROR: no netlist {args.netlist}")
        return 1
    masters = read_lef(lef_files)
    if not masters:
        print("SLVT ERROR: no LEF macros read")
        return 1

    # ---- Instances by master
    # Modules that synthesis kept are expanded by the number of their
    # instances, starting from the one module that no other instantiates.
    modules = {}
    current = None
    with open(args.netlist) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] == "module":
                current = plain(words[1].split("(")[0])
                modules[current] = collections.Counter()
            elif words and words[0] == "endmodule":
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    modules[current][plain(match.group(1))] += 1
    used = {child for counter in modules.values() for child in counter if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        print(f"SLVT ERROR: expected one top module, found {tops}")
        return 1

    def expand(name, factor, counts):
        for child, count in modules[name].items():
            if child in modules:
                expand(child, factor * count, counts)
            else:
                counts[child] += factor * count
        return counts

    counts = expand(tops[0], 1, collections.Counter())
    strange = sorted(master for master in counts if master not in masters)
    if strange:
        print(f"SLVT ERROR: masters not in the LEF: {' '.join(strange[:10])}")
        return 1

    # ---- Share by flavor
    logic = collections.Counter()
    physical = collections.Counter()
    cell_area = 0.0
    physical_area = 0.0
    macro_count = 0
    macro_area = 0.0
    unknown = []
    for master, count in counts.items():
        kind, area = masters[master]
        flavor = FLAVOR.search(master)
        if kind and kind.startswith("BLOCK"):
            macro_count += count
            macro_area += count * area
        elif not flavor:
            unknown.append(master)
        elif kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP"):
            physical[flavor.group(1)] += count
            physical_area += count * area
        else:
            logic[flavor.group(1)] += count
            cell_area += count * area
    if unknown:
        print(f"SLVT ERROR: masters of no threshold flavor: {' '.join(sorted(unknown))}")
        return 1

    total = sum(logic.values())
    if total == 0:
        print("SLVT ERROR: no standard cells found")
        return 1
    share = 100.0 * logic["SL"] / total
    with_physical = total + sum(physical.values())
    share_all = 100.0 * (logic["SL"] + physical["SL"]) / with_physical

    print(f"netlist         {args.netlist}")
    print(f"{'flavor':<8}{'cells':>10}{'share':>9}")
    for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<8}{logic[flavor]:>10}{100.0 * logic[flavor] / total:>8.2f}%")
    print(f"{'total':<8}{total:>10}")
    print(f"tap, filler and decap cells {sum(physical.values())} "
          f"(SLVT share {share_all:.2f}% with them counted)")
    print(f"cell area {cell_area:.1f} um2, physical-only cells {physical_area:.1f} um2, "
          f"{macro_count} macros {macro_area:.1f} um2")
    print("utilization is not given here, because the core area is not in the netlist or the LEF")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: SLVT share {share:.2f}% of {total} standard cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
