#!/usr/bin/env python3
# =============================================================================
# cell_models.py : ASAP7 cell models in all three threshold flavors
# =============================================================================
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
LEF_FILES = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]


# The simulations run without delays, so each module keeps only its function.
# The timing part of a kit model holds the specify block and gates that feed
# only its timing checks, which cost events on every input change. The
# delayed_* copies of the inputs, which the timing checks would otherwise
# drive, become plain assigns.
def function_only(text):
    result = []
    for module in re.split(r"(?=^module )", text, flags=re.M):
        if not module.startswith("module ") or "// Timing" not in module:
            result.append(module)
            continue
        head, tail = module.split("// Timing", 1)
        end = tail.index("endmodule")
        inputs = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", head, flags=re.M))))
        delayed = [name for name in re.findall(r"\bdelayed_(\w+)\b", head) if name in inputs]
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(delayed))
        result.append(head.rstrip() + "\n" + assigns + tail[end:])
    return "".join(result)


# Clock buffers and gates add delta cycles, so with zero-delay registers a flop
# deep in the clock tree would sample the new output of a flop nearer the root.
# Register and latch outputs therefore change 10 ps after the clock, which is
# after every clock edge of the tree has arrived. Clock gate outputs keep no
# delay.
def register_delays(text):
    result = []
    for module in re.split(r"(?=^module )", text, flags=re.M):
        if re.search(r"\baltos_(dff|latch)\b", module) and "GCLK" not in module:
            module = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #(0.01) (\2, ", module, flags=re.M)
        result.append(module)
    return "".join(result)


def main():
    if len(sys.argv) != 2:
        print("usage: cell_models.py OUT_DIR")
        return 2
    out_dir = sys.argv[1]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    sources = [os.path.join(platform, "verilog/stdcell", name) for name in KIT_FILES]
    lefs = [os.path.join(platform, "lef", name) for name in LEF_FILES]
    for path in sources + lefs:
        if not os.path.isfile(path):
            print(f"cell_models: missing {path}")
            return 1

    # ---- One copy per flavor
    # The kit ships RVT models only. The LVT and SLVT cells have the same
    # function, so the RVT text is renamed. The UDP tables carry include
    # guards and are compiled once.
    kit = register_delays(function_only("".join(open(path).read() for path in sources)))
    text = "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", kit) for flavor in ("R", "L", "SL"))
    defined = set(re.findall(r"^module (\w+)", text, flags=re.M))

    # ---- Physical-only cells
    # Taps, fillers and decaps that the kit models leave out get empty
    # modules, so that a netlist which lists them still compiles.
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:3] in (["CLASS", "CORE", "SPACER"], ["CLASS", "CORE", "WELLTAP"]):
                if name not in defined:
                    text += f"module {name};\nendmodule\n"
                    defined.add(name)

    os.makedirs(out_dir, exist_ok=True)
    target = os.path.join(out_dir, "asap7_cells.v")
    with open(target + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(target + ".tmp", target)
    print(f"cell_models: {len(defined)} modules in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
