#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : testbench includes from the chain file and netlist
# =============================================================================
import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
GROUPS = 4
CHAINS_PER_GROUP = 4


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ---- Netlist reader
# Reads the one flat module into instances (master and pin nets), single-bit
# assigns and the widths of declared vectors.
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        self.widths = {}
        self.ports = set()
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        modules = tokens.count("module")
        if modules != 1:
            raise NetlistError(f"expected one flat module, found {modules}")
        self.parse(tokens)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)

    def parse(self, tokens):
        position = tokens.index(";") + 1
        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []

    def statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire", "reg"):
            self.declaration(words)
        elif head == "assign":
            equal = words.index("=")
            left = self.bits(words[1:equal])
            right = self.bits(words[equal + 1:-1])
            if left and right and len(left) == len(right):
                for target, source in zip(left, right):
                    self.aliases[target] = source
        else:
            self.instance(words)

    def declaration(self, words):
        width = 1
        index = 1
        while words[index] in ("wire", "reg", "signed"):
            index += 1
        if words[index] == "[":
            close = words.index("]", index)
            msb, lsb = int(words[index + 1]), int(words[index + 3])
            width = (msb, lsb)
            index = close + 1
        for word in words[index:-1]:
            if word != ",":
                self.widths[plain(word)] = width
                if words[0] in ("input", "output"):
                    self.ports.add(plain(word))

    def bits(self, words):
        # One identifier, a bit select, a vector or a concatenation of them
        if words and words[0] == "{":
            result = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    result += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return result + self.bits(part)
        if not words:
            return []
        name = plain(words[0])
        if "'" in words[0] or words[0].isdigit():
            return [None]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def instance(self, words):
        if len(words) < 4 or words[2] != "(":
            raise NetlistError("statement not read: " + " ".join(words[:12]))
        master, name = words[0], plain(words[1])
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = self.bits(words[start:end])
            pins[pin] = nets[0] if len(nets) == 1 else None
            index = end + 1
            if words[index] == ",":
                index += 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    # Walks a clock net back through buffers, inverters and the fabric clock
    # mux (its test leg A1) to the first clock gate.
    def clock_source(self, net):
        for _ in range(200):
            net = self.resolve(net)
            if net is None:
                return ("constant", None)
            if net not in self.driver:
                return ("port" if net.split("[")[0] in self.ports else "undriven", net)
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            if master.startswith("ICG"):
                return ("gate", name)
            if set(pins) == {"A", "Y"}:
                net = pins["A"]
            elif master.startswith("AO22") and "A1" in pins:
                net = pins["A1"]
            else:
                return ("cell", name)
        return ("loop", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            print(f"scan_chains: missing {path}")
            return 1
    with open(args.chains) as handle:
        chains = json.load(handle)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        print(f"scan_chains: {error}")
        return 1

    errors = []
    group_gates = {}
    for group in chains["groups"]:
        gate = plain(group["gate"])
        if gate not in netlist.instances:
            errors.append(f"group {group['group']} gate {gate} is not in the netlist")
        group_gates[gate] = group["group"]

    # ---- Chains
    rows = []
    cell_lines = []
    clock_lines = []
    functional_gates = {}
    group_flops = [0] * GROUPS
    group_direct = [0] * GROUPS
    for chain in sorted(chains["chains"], key=lambda item: item["chain"]):
        index = chain["chain"]
        port_in = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        port_out = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not port_in or not port_out or port_in.group(1) != port_out.group(1):
            errors.append(f"chain {index}: ports {chain['scan_in']} and {chain['scan_out']} differ")
            continue
        port = int(port_in.group(1))
        group = port // CHAINS_PER_GROUP
        if chain["group"] != group:
            errors.append(f"chain {index}: group {chain['group']} on {chain['scan_in']}, which is group {group}")
        flops = 0
        for cell in chain["cells"]:
            name = plain(cell["inst"])
            if name not in netlist.instances:
                errors.append(f"chain {index}: {name} is not in the netlist")
                continue
            master, pins = netlist.instances[name]
            if cell["kind"] == "flop":
                if not master.startswith("SDFH") or not {"CLK", "SI", "SE", "QN"} <= set(pins):
                    errors.append(f"chain {index}: flop {name} is a {master}")
                    continue
                cell_lines.append(f"    check_flop({port}, {flops}, dut.{escaped(name)}.QN, shifts);")
                source = netlist.clock_source(pins["CLK"])
                direct = 0
                if source[0] == "gate" and source[1] in group_gates:
                    direct = 1
                elif source[0] == "gate":
                    functional_gates.setdefault(source[1], group)
                else:
                    errors.append(f"chain {index}: clock of {name} comes from {source[0]} {source[1]}")
                group_flops[group] += 1
                group_direct[group] += direct
                pin = f"dut.{escaped(name)}.CLK"
                clock_lines.append(f"  always @(posedge {pin}) count_flop({group}, {direct}, {pin});")
                flops += 1
            elif cell["kind"] == "lockup":
                if not master.startswith("DLL") or not {"CLK", "D", "Q"} <= set(pins):
                    errors.append(f"chain {index}: lockup {name} is a {master}")
                    continue
                cell_lines.append(f"    check_lockup({port}, {flops - 1}, dut.{escaped(name)}.Q, shifts);")
            else:
                errors.append(f"chain {index}: {name} has kind {cell['kind']}")
        rows.append((index, port, group, flops))

    for gate, group in sorted(functional_gates.items()):
        source = netlist.clock_source(netlist.instances[gate][1]["CLK"])
        if source[0] != "gate" or source[1] not in group_gates:
            errors.append(f"clock gate {gate} is fed from {source[0]} {source[1]}")
            continue
        pin = f"dut.{escaped(gate)}.CLK"
        clock_lines.append(f"  always @(posedge {pin}) count_gate({group}, {pin});")
    group_gate_count = [0] * GROUPS
    for gate, group in functional_gates.items():
        group_gate_count[group] += 1
    for gate, group in sorted(group_gates.items(), key=lambda item: item[1]):
        pin = f"dut.{escaped(gate)}.GCLK"
        clock_lines.append(f"  always @(posedge {pin}) count_group_clock({group}, {pin});")

    ports = sorted(row[1] for row in rows)
    if ports != list(range(GROUPS * CHAINS_PER_GROUP)):
        errors.append(f"chains use ports {ports}, not 0 to {GROUPS * CHAINS_PER_GROUP - 1} once each")
    for group in range(GROUPS):
        if group_flops[group] == 0:
            errors.append(f"group {group} holds no scan flop")
    if errors:
        for error in errors[:40]:
            print(f"scan_chains: {error}")
        print(f"scan_chains: {len(errors)} errors")
        return 1

    # ---- Includes
    os.makedirs(args.out, exist_ok=True)
    rows.sort(key=lambda row: row[1])

    # Icarus has no unpacked array parameters, so the tables are variables
    # that the testbench fills by calling chain_table first.
    tables = {
        "ChainFlops": [row[3] for row in rows],
        "ChainGroup": [row[2] for row in rows],
        "GroupFlops": group_flops,
        "GroupDirect": group_direct,
        "GroupGates": group_gate_count,
    }
    parameters = [
        f"  localparam int Chains    = {len(rows)};",
        f"  localparam int MaxFlops  = {max(row[3] for row in rows)};",
        f"  localparam int ScanFlops = {sum(group_flops)};",
        "",
    ]
    for name, values in tables.items():
        parameters.append(f"  int {name} [{len(values)}];")
    parameters += ["", "  task automatic chain_table();"]
    for name, values in tables.items():
        for index, value in enumerate(values):
            parameters.append(f"    {name}[{index}] = {value};")
    parameters.append("  endtask")
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(parameters) + "\n")
    with open(os.path.join(args.out, "scan_cells.svh"), "w") as handle:
        handle.write("  task automatic check_cells(input int shifts);\n")
        handle.write("\n".join(cell_lines) + "\n")
        handle.write("  endtask\n")
    with open(os.path.join(args.out, "scan_clocks.svh"), "w") as handle:
        handle.write("\n".join(clock_lines) + "\n")

    print(f"scan_chains: {len(rows)} chains, {sum(group_flops)} scan flops, "
          f"groups {group_flops}, directly gated {group_direct}, functional gates {group_gate_count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
