#!/usr/bin/env python3
# ==============================================================================
# eco_diff.py : functional patch from the new netlist to the start
# ==============================================================================
"""Maps the new RTL's synthesized netlist onto the start database's netlist.

Both netlists are simulated on the same random patterns, with registers,
macro outputs and input ports as shared leaves. A net of the new netlist
whose pattern a start net also shows is taken from the start database. Nets
that are almost constant on random patterns (wide compares, for example) are
taken only when their gate and its inputs match a start gate, because random
patterns cannot tell such nets apart. The rest, and the gates that drive it,
form the patch. The patched database must then pass the equivalence check
against the new netlist, which settles what the patterns only suggest."""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import re
import sys
import types
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},;.\[\]:]")
BUS_PINS = ("addr_in", "rd_out", "wd_in", "w_mask_in")
WIDTH = 24576
MASK = (1 << WIDTH) - 1
RARE = 32


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def is_register(master):
    return master.startswith(("DFF", "SDFH", "DLL"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def family(master):
    """Cell function without drive strength and threshold voltage."""
    return re.sub(r"(x\d+p?\d*f?|xp\d+)?_ASAP7_75t_\w+$", "", master)


def clean(name):
    return name[1:] if name.startswith("\\") else name


ANONYMOUS = re.compile(r"^_\d+_$")
SAFE = str.maketrans({character: "_" for character in "./[]$\\"})


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.cells = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    order = []
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(clean(tokens[position + 1]))
            modules[module.name] = module
            order.append(module.name)
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            width = (None, None)
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean(tokens[position])
                    if width[0] is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.order.append(name)
                        for bit in module.bits(name):
                            module.ports[bit] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            sys.exit(f"eco_diff: assign statements are not read ({path})")
        master = clean(token)
        name = clean(tokens[position + 1])
        position += 2
        assert tokens[position] == "(", (master, name, tokens[position])
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", (name, tokens[position])
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                item = tokens[position]
                if item == "(":
                    depth += 1
                elif item == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif item not in ("{", "}", ","):
                    if "'" in item:
                        nets.append("const:" + item)
                    else:
                        nets.extend(module.bits(clean(item)))
                position += 1
            position += 1
            pins[pin] = nets
        position += 2
        module.cells.append((master, name, pins))
    return modules, order[0] if "nsu" not in modules else "nsu"


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        modules, top = read_modules(path)
        self.modules = modules
        self.ports = dict(modules[top].ports)
        self.flatten(modules[top], "", {})
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("<port>", port))

    def flatten(self, module, prefix, outside):
        def net_name(net):
            if net.startswith("const:"):
                return net
            return outside.get(net, prefix + net)

        for master, name, pins in module.cells:
            if master in self.modules:
                child = self.modules[master]
                binding = {}
                for pin, nets in pins.items():
                    bits = child.bits(pin)
                    for bit, net in zip(bits, nets):
                        binding[bit] = net_name(net)
                self.flatten(child, prefix + name + "/", binding)
                continue
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1 and pin not in ("addr_in", "rd_out", "wd_in", "w_mask_in"):
                    flat[pin] = net_name(nets[0])
                elif len(nets) == 0:
                    flat[pin] = None
                else:
                    for index, net in enumerate(nets):
                        flat[f"{pin}[{len(nets) - 1 - index}]"] = net_name(net)
            self.cells[prefix + name] = (master, flat)



# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
class Function:
    """Liberty function string compiled to an expression over integer bit
    vectors: ! is taken before ^, then *, then +."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
        self.position = 0
        self.inputs = set()
        self.code = self.expression()
        self.evaluate = eval("lambda v, M: " + self.code)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expression(self):
        parts = [self.product()]
        while self.peek() == "+":
            self.take()
            parts.append(self.product())
        return "(" + " | ".join(parts) + ")"

    def product(self):
        parts = [self.exclusive()]
        while self.peek() in ("*",) or (self.peek() not in (None, "+", ")", "^")):
            if self.peek() == "*":
                self.take()
            parts.append(self.exclusive())
        return "(" + " & ".join(parts) + ")"

    def exclusive(self):
        parts = [self.factor()]
        while self.peek() == "^":
            self.take()
            parts.append(self.factor())
        return "(" + " ^ ".join(parts) + ")"

    def factor(self):
        token = self.take()
        if token == "!":
            return "(M ^ " + self.factor() + ")"
        if token == "(":
            inner = self.expression()
            self.take()
            return inner
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        self.inputs.add(token)
        return f"v[{token!r}]"


def read_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell not in wanted:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    functions.setdefault(cell, {})[pin] = Function(match.group(1))
    return functions


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
class Simulation:
    def __init__(self, netlist, functions, leaf_value, extra=None, union=False):
        self.netlist = netlist
        self.functions = functions
        self.leaf_value = leaf_value
        self.value = dict(extra or {})
        self.union = union

    def is_gate(self, cell):
        master = self.netlist.cells[cell][0]
        return master in self.functions and not is_register(master) and not is_clock_gate(master)

    def of(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                pending.discard(current)
                continue
            value = self.leaf(current)
            if value is not None:
                self.value[current] = value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            function = self.functions[master][pin]
            missing = [pins[name] for name in function.inputs if pins[name] not in self.value]
            if missing:
                if current in pending:
                    raise RuntimeError(f"combinational loop through net {current}")
                pending.add(current)
                stack.extend(missing)
                continue
            if self.union:
                value = 0
                for name in function.inputs:
                    value |= self.value[pins[name]]
                self.value[current] = value
            else:
                self.value[current] = function.evaluate({name: self.value[pins[name]]
                                                         for name in function.inputs}, MASK)
            stack.pop()
        return self.value[net]

    def leaf(self, net):
        if net is None:
            return 0
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        if net not in self.netlist.driver:
            return self.leaf_value(("port", net))
        cell, pin = self.netlist.driver[net]
        if self.is_gate(cell):
            return None
        return self.leaf_value(("cell", cell, pin))


BLOCKS = 48


def pattern(seed, group=""):
    """A leaf's pattern, in blocks. In each block the bits of a leaf are
    uniform, mostly 0 or mostly 1 (one bit in 16 flipped), and the choice is
    shared by every leaf of one group (the bits of a register or port), so
    that wide compares and all-ones tests of a vector come out true often
    enough to tell apart nets that differ only then."""
    size = WIDTH // BLOCKS
    value = 0
    for block in range(BLOCKS):
        mode = hashlib.shake_256(f"{group}:{block}".encode()).digest(1)[0] % 3
        words = [int.from_bytes(hashlib.shake_256(f"{seed}:{block}:{part}".encode()).digest(size // 8),
                                "little") for part in range(1 if mode == 0 else 4)]
        bits = words[0]
        if mode:
            bits = words[0] & words[1] & words[2] & words[3]
            if mode == 2:
                bits ^= (1 << size) - 1
        value |= bits << (block * size)
    return value


def support_bits(seed):
    """A leaf's mark in a support mask: two of 2048 bits."""
    digest = hashlib.shake_256(seed.encode()).digest(4)
    return (1 << (int.from_bytes(digest[:2], "little") % 2048)) | \
        (1 << (int.from_bytes(digest[2:], "little") % 2048))


def leaf_group(key):
    """Group of a leaf: its register or port name without the bit index."""
    name = key[1] if len(key) > 1 else ""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


# ------------------------------------------------------------------------------
# Clock gates above registers
# ------------------------------------------------------------------------------
def gate_above(netlist, register):
    """First clock gate above a register, through clock buffers and inverters,
    or the named net where the trace ends."""
    net = netlist.cells[register][1].get("CLK")
    for _ in range(64):
        if net not in netlist.driver:
            return ("net", net)
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if is_clock_gate(master):
            return ("gate", cell)
        if master.startswith(("BUF", "INV", "CKINV")) and "A" in pins:
            net = pins["A"]
            continue
        return ("cell", cell)
    return ("net", net)


def strip_avoid(arguments):
    """Command line without its --avoid list."""
    kept = []
    skipping = False
    for argument in arguments:
        if argument == "--avoid":
            skipping = True
            continue
        if skipping and argument.startswith("--"):
            skipping = False
        if not skipping:
            kept.append(argument)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--start", required=True, help="start database's netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty with cell functions")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--renamed", help="copy of the new netlist with the start's register names")
    parser.add_argument("--old", help="start's synthesized netlist, for the names of its clock gates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--debug", action="store_true")
    parser.add_argument("--avoid", nargs="*", default=[], help="new nets that never serve as rectifications")
    parser.add_argument("--hold", nargs="*", default=["scan_en"],
                        help="input ports held at 0, as in functional mode")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that scan insertion drives")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    new = Netlist(args.new)
    start = Netlist(args.start)
    masters = {master for master, pins in new.cells.values()} | \
              {master for master, pins in start.cells.values()}
    functions = read_functions(args.liberty, masters)

    # Registers by name, and the anonymous ones by trial
    def registers(netlist):
        return {name for name, (master, pins) in netlist.cells.items() if is_register(master)}

    new_registers = registers(new)
    start_registers = registers(start)
    register_map = {name: name for name in new_registers & start_registers}

    # Yosys appends the cell type it mapped to a register's name, and the type
    # follows how it found the enable and reset, so registers are also matched
    # on the name before the $.
    def base(name):
        return name.split("$")[0]

    start_by_base = defaultdict(list)
    for name in start_registers - set(register_map.values()):
        start_by_base[base(name)].append(name)
    for name in sorted(new_registers - set(register_map)):
        if ANONYMOUS.match(name) or "$" not in name:
            continue
        candidates = start_by_base.get(base(name), [])
        if len(candidates) == 1:
            register_map[name] = candidates[0]
    new_anonymous = sorted(name for name in new_registers - set(register_map) if ANONYMOUS.match(name))
    start_anonymous = sorted(name for name in start_registers - set(register_map.values())
                             if ANONYMOUS.match(name))

    # Each leaf's pattern follows from its name alone, so that a run repeats
    # whatever order the leaves are met in.
    shared = {}

    def shared_leaf(key):
        if key[0] == "port" and key[1] in args.hold:
            return 0
        if key not in shared:
            shared[key] = pattern(f"{args.seed}:{key!r}", f"{args.seed}:{leaf_group(key)}")
        return shared[key]

    def leaf_key(netlist, key, names):
        if key[0] == "cell":
            cell = names.get(key[1], key[1])
            return ("cell", cell, key[2])
        return key

    def simulation(netlist, names):
        return Simulation(netlist, functions, lambda key: shared_leaf(leaf_key(netlist, key, names)))

    if new_anonymous and len(new_anonymous) == len(start_anonymous) and len(new_anonymous) <= 6:
        best = None
        for order in itertools.permutations(start_anonymous):
            trial = dict(zip(new_anonymous, order))
            new_sim = simulation(new, trial)
            start_sim = simulation(start, {})
            agree = sum(new_sim.of(new.cells[a][1]["D"]) == start_sim.of(start.cells[b][1]["D"])
                        for a, b in trial.items())
            if best is None or agree > best[0]:
                best = (agree, trial)
        if best[0] == len(new_anonymous):
            register_map.update(best[1])
    added_registers = sorted(new_registers - set(register_map))
    removed_registers = sorted(start_registers - set(register_map.values())
                               - {name for name, (master, pins) in start.cells.items()
                                  if master.startswith("DLL")})

    added = set(added_registers)
    new_sim = simulation(new, register_map)
    start_sim = simulation(start, {})

    # The new netlist as the old design: new registers hold 0, so their
    # inverted outputs are 1. The fixes keep the old behaviour there.
    def old_leaf(key):
        if key[0] == "cell" and key[1] in added and key[2] == "QN":
            return MASK
        return shared_leaf(leaf_key(new, key, register_map))

    old_sim = Simulation(new, functions, old_leaf)

    # Supports: the leaves that a net depends on, as a mask. Two nets match
    # only with equal patterns and equal supports, since random patterns
    # cannot tell apart f from f | g where g is almost never true.
    def support_leaf(netlist, names, drop=()):
        def mark(key):
            key = leaf_key(netlist, key, names)
            if (key[0] == "port" and key[1] in args.hold) or (key[0] == "cell" and key[1] in drop):
                return 0
            return support_bits(repr(key))
        return mark

    new_support = Simulation(new, functions, support_leaf(new, register_map), union=True)
    old_support = Simulation(new, functions, support_leaf(new, register_map, added), union=True)
    start_support = Simulation(start, functions, support_leaf(start, {}), union=True)

    # New nets in topological order
    order = []
    seen = set()
    for net in sorted(new.driver):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen or current not in new.driver:
                continue
            seen.add(current)
            stack.append((current, True))
            cell, pin = new.driver[current]
            if new_sim.is_gate(cell):
                master, pins = new.cells[cell]
                for name in functions[master][pin].inputs:
                    stack.append((pins[name], False))

    def gate_inputs(net):
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        return [pins[name] for name in sorted(functions[master][pin].inputs)]

    def start_of_leaf(net):
        """Start net for a new net that is a leaf: port, register or macro output."""
        if net not in new.driver:
            if net in start.ports and start.ports[net] == "input":
                loads = start.loads.get(net, [])
                if len(loads) == 1 and loads[0][0] in start.cells and \
                        start.cells[loads[0][0]][0].startswith("BUF"):
                    return start.cells[loads[0][0]][1].get("Y")
                return net
            return None
        cell, pin = new.driver[net]
        target = register_map.get(cell, cell)
        if target in start.cells:
            return start.cells[target][1].get(pin)
        return None

    gate_outputs = defaultdict(list)
    for net, (cell, pin) in start.driver.items():
        master, pins = start.cells[cell]
        gate_outputs[(family(master), pin, tuple(sorted((p, n) for p, n in pins.items()
                                                         if not is_output(master, p))))].append(net)

    # Of several start nets with one function, the one behind the fewest
    # buffers is taken (repair and the tree's buffers of a wide net), so that
    # a new load joins the source and not a far leaf of its buffer tree.
    depth_memo = {}

    def buffer_depth(netlist, net):
        key = (id(netlist), net)
        if key in depth_memo:
            return depth_memo[key]
        depth = 0
        current = net
        while current in netlist.driver and depth < 32:
            master, pins = netlist.cells[netlist.driver[current][0]]
            if not is_buffer(master) or "A" not in pins:
                break
            depth += 1
            current = pins["A"]
        depth_memo[key] = depth
        return depth

    def index(sim, support, netlist):
        """Start nets by pattern and support, the one behind fewest buffers first."""
        table = defaultdict(list)
        for net, (cell, pin) in sorted(netlist.driver.items()):
            if not sim.is_gate(cell):
                continue
            value = sim.of(net)
            if not rare(value):
                table[(value, support.of(net))].append(net)
        for nets in table.values():
            nets.sort(key=lambda net: (buffer_depth(netlist, net), net))
        return table

    original_index = index(start_sim, start_support, start)

    # ------------------------------------------------------------------
    # Rectification: where a changed new net has an old counterpart in the
    # start (the same function with the new registers at 0), the counterpart's
    # loads move to a copy of the new gate, and the start logic behind them
    # then computes the new functions as it stands. Rounds go from the inputs
    # towards the registers until no changed net is left whose inputs are all
    # available.
    # ------------------------------------------------------------------
    moved = {}

    def patched_start():
        cells = dict(start.cells)
        for target, source in moved.items():
            for cell, pin in start.loads.get(target, []):
                if cell == "<port>":
                    continue
                master, pins = cells[cell]
                pins = dict(pins)
                pins[pin] = "patch:" + source
                cells[cell] = (master, pins)
        view = types.SimpleNamespace(cells=cells, driver=start.driver, ports=start.ports, loads=start.loads)
        extra = {"patch:" + source: new_sim.of(source) for source in moved.values()}
        extra_support = {"patch:" + source: new_support.of(source) for source in moved.values()}
        return view, Simulation(view, functions, lambda key: shared_leaf(key), extra), \
            Simulation(view, functions, support_leaf(view, {}), extra_support, union=True)

    def match(view, view_sim, view_support):
        table = index(view_sim, view_support, view)
        patch_values = {(new_sim.of(source), new_support.of(source)): source for source in moved.values()}
        result = {}
        for net in order:
            cell, pin = new.driver[net]
            if not new_sim.is_gate(cell):
                target = start_of_leaf(net)
                if target is not None:
                    result[net] = ("start", target)
                continue
            value = new_sim.of(net)
            if net in moved.values():
                result[net] = ("patch", net)
                continue
            # A kept module that the RTL did not change (the link select) has
            # the same cells in the start; its nets are taken from there by
            # name, and the module changes only through its inputs.
            if "/" in cell and cell in start.cells and \
                    family(start.cells[cell][0]) == family(new.cells[cell][0]):
                result[net] = ("start", start.cells[cell][1][pin])
                continue
            if not rare(value):
                key = (value, new_support.of(net))
                if key in table:
                    result[net] = ("start", table[key][0])
                    continue
                if key in patch_values and net not in gate_inputs(patch_values[key]):
                    result[net] = ("patch", patch_values[key])
                    continue
            master, pins = new.cells[cell]
            inputs = []
            for name, input_net in sorted(pins.items()):
                if is_output(master, name):
                    continue
                if input_net not in result or result[input_net][0] != "start":
                    inputs = None
                    break
                inputs.append((name, result[input_net][1]))
            if inputs:
                candidates = gate_outputs.get((family(master), pin, tuple(inputs)), [])
                if candidates and not any(candidate in moved for candidate in candidates):
                    result[net] = ("start", sorted(candidates)[0])
        return result

    # Where the new function is the old one ANDed or ORed with a signal at
    # hand (a new register's output, or an input of the new gate), the
    # counterpart's loads take one two-input gate on the old net instead of a
    # copy of the new logic, which keeps the old net's timing.
    decomposed = {}

    def decompose(target, net, view_sim, view_support, mapped):
        wanted = new_sim.of(net)
        old_value = view_sim.of(target)
        old_support = view_support.of(target)
        candidates = [input_net for input_net in gate_inputs(net)]
        candidates += [new.cells[name][1]["QN"] for name in added_registers
                       if new.cells[name][1].get("QN")]
        candidates += [candidate for candidate in changed_nets if "/" not in candidate]
        for candidate in candidates:
            if candidate in mapped and mapped[candidate][0] == "patch":
                continue
            if candidate == net or candidate in moved.values():
                continue
            if new_sim.of(candidate) == wanted:
                continue
            if not loop_free(target, [candidate], current_view[0], view_sim, mapped):
                continue
            value = new_sim.of(candidate)
            support = old_support | new_support.of(candidate)
            if support != new_support.of(net):
                continue
            if wanted == old_value & value:
                return ("AND2x2_ASAP7_75t_R", candidate)
            if wanted == old_value | value:
                return ("OR2x2_ASAP7_75t_R", candidate)
        return None

    # A rectification must not read back what it drives: the start nets that
    # its new logic reads, through the gates that would be copied, must lie
    # outside the combinational fanout of the net whose loads it takes.
    def fanout(view, view_sim, target, mapped):
        """Start nets that the target's loads drive, also through the new
        logic of earlier rectifications that reads one of them."""
        readers = defaultdict(list)
        for earlier, source in moved.items():
            for net in logic_reads(source, mapped):
                readers[net].append(earlier)
        reached = set()
        stack = [target]
        while stack:
            current = stack.pop()
            for cell, pin in start.loads.get(current, []):
                if cell == "<port>" or not view_sim.is_gate(cell):
                    continue
                master, pins = view.cells[cell]
                for out_pin, out_net in pins.items():
                    if is_output(master, out_pin) and out_net is not None and out_net not in reached:
                        reached.add(out_net)
                        stack.append(out_net)
            for earlier in readers.get(current, []):
                if earlier not in reached:
                    reached.add(earlier)
                    stack.append(earlier)
        return reached

    def logic_reads(source, mapped, reading=None):
        reading = {source} if reading is None else reading | {source}
        target = next((key for key, value in moved.items() if value == source), None)
        if target is not None and target in decomposed:
            return {target} | reads([decomposed[target][1]], mapped, reading)
        return reads(gate_inputs(source), mapped, reading)

    def reads(nets, mapped, reading=None):
        """Start nets that the new logic for these nets would read."""
        reading = set() if reading is None else reading
        found = set()
        stack = list(nets)
        seen_nets = set()
        sources_read = reading
        while stack:
            current = stack.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            if current in mapped:
                kind, name = mapped[current]
                if kind == "start":
                    found.add(name)
                elif name not in sources_read:
                    sources_read.add(name)
                    found |= logic_reads(name, mapped, sources_read)
                continue
            if current not in new.driver or not new_sim.is_gate(new.driver[current][0]):
                continue
            stack.extend(gate_inputs(current))
        return found

    def loop_free(target, logic, view, view_sim, mapped):
        return not (reads(logic, mapped) & fanout(view, view_sim, target, mapped))

    # Nets that depend on a new register, the candidates for the second input
    # of such a gate, smallest support first
    changed_nets = [net for net in order if new_sim.is_gate(new.driver[net][0])
                    and new_sim.of(net) != old_sim.of(net)]
    changed_nets.sort(key=lambda net: (bin(new_support.of(net)).count("1"), net))

    current_view = [None]
    rounds = 0
    while True:
        view, view_sim, view_support = patched_start()
        current_view[0] = view
        mapped = match(view, view_sim, view_support)
        # A changed net depends on a new register. Its inputs must be at hand:
        # start nets, new registers, or unchanged logic that can be copied.
        def changed(net):
            return new_sim.of(net) != old_sim.of(net)

        def counterpart(net):
            # Nets inside a kept module (the link select of the pointer loop)
            # are never rectified, so that no gate enters the module; its
            # inputs are rectified instead.
            if "/" in net or net in args.avoid:
                return None
            old_value = old_sim.of(net)
            # A net that the RTL names (a port of a kept module, for example)
            # keeps its name in the start, and is its own counterpart when it
            # carries the old function there, rare or not.
            if not ANONYMOUS.match(net) and net in start.driver and net not in moved and \
                    net in start.loads and start_sim.is_gate(start.driver[net][0]) and \
                    start_sim.of(net) == old_value and start_support.of(net) == old_support.of(net):
                return net
            if rare(old_value):
                return None
            for target in original_index.get((old_value, old_support.of(net)), []):
                if target not in moved and target in start.loads:
                    return target
            return None

        # Changed logic without a counterpart is copied, so it is at hand
        # once its own inputs are.
        memo = {}

        def at_hand(net):
            if net in memo:
                return memo[net]
            if net in mapped or net.startswith("const:"):
                result = True
            elif net not in new.driver:
                result = False
            elif new.driver[net][0] in added:
                result = True
            elif not new_sim.is_gate(new.driver[net][0]):
                result = False
            elif not changed(net):
                result = True
            elif counterpart(net) is not None:
                result = False
            else:
                memo[net] = False
                result = all(at_hand(input_net) for input_net in gate_inputs(net))
            memo[net] = result
            return result

        frontier = []
        for net in order:
            cell, pin = new.driver[net]
            if net in mapped or not new_sim.is_gate(cell) or not changed(net):
                continue
            if not all(at_hand(input_net) for input_net in gate_inputs(net)):
                continue
            target = counterpart(net)
            if target is not None and loop_free(target, gate_inputs(net), view, view_sim, mapped):
                frontier.append((target, net))
        if args.debug:
            first = [net for net in order if net not in mapped and new_sim.is_gate(new.driver[net][0])
                     and changed(net) and all(at_hand(i) for i in gate_inputs(net))]
            for net in first[:40]:
                old_value = old_sim.of(net)
                print("FRONT", net, new.cells[new.driver[net][0]][0], rare(old_value),
                      old_value in original_index, bin(old_value).count("1"),
                      [(i, mapped.get(i)) for i in gate_inputs(net)])
            print("FRONT total", len(first))
        if not frontier:
            break
        for target, net in frontier:
            if target in moved:
                continue
            moved[target] = net
            split = decompose(target, net, view_sim, view_support, mapped)
            if split is not None:
                decomposed[target] = split
            # Checked again with this round's earlier rectifications in place,
            # which the frontier's own check did not see.
            logic = [split[1]] if split is not None else gate_inputs(net)
            if not loop_free(target, logic, view, view_sim, mapped):
                del moved[target]
                decomposed.pop(target, None)
        rounds += 1
        if rounds > 64:
            sys.exit("eco_diff: rectification does not converge")

    # Later rounds can take a net of a rectification's own logic from a start
    # net that the rectification drives (the start net then carries the same
    # function). Such nets are copied instead, so that no loop closes.
    for target, source in moved.items():
        driven = fanout(view, view_sim, target, mapped)
        stack = [decomposed[target][1]] if target in decomposed else list(gate_inputs(source))
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in mapped:
                if mapped[current][0] == "start" and mapped[current][1] in driven and \
                        current in new.driver and new_sim.is_gate(new.driver[current][0]):
                    del mapped[current]
                else:
                    continue
            if current in new.driver and new_sim.is_gate(new.driver[current][0]):
                stack.extend(gate_inputs(current))

    # ------------------------------------------------------------------
    # Sinks that still differ take a copy of the new logic
    # ------------------------------------------------------------------
    patch = {}
    stack = []

    def need(net):
        if net is None or net.startswith("const:") or net in mapped:
            return
        if net not in new.driver:
            sys.exit(f"eco_diff: new net {net} has no driver and no start counterpart")
        cell, pin = new.driver[net]
        if cell in patch:
            return
        if not new_sim.is_gate(cell):
            if cell not in added and cell not in added_gates:
                sys.exit(f"eco_diff: {cell}/{pin} has no start counterpart")
            return
        patch[cell] = new.cells[cell]
        stack.append(cell)

    for target, source in moved.items():
        if target in decomposed:
            need(decomposed[target][1])
            continue
        cell = new.driver[source][0]
        if cell not in patch:
            patch[cell] = new.cells[cell]
            stack.append(cell)

    def functional_gates(netlist, register):
        """Clock gates above a register, the test clock gates aside."""
        gates = []
        net = netlist.cells[register][1].get("CLK")
        for _ in range(64):
            if net not in netlist.driver:
                break
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if is_clock_gate(master):
                if not cell.startswith("u_test_clocks."):
                    gates.append(cell)
                net = pins["CLK"]
            elif master.startswith(("BUF", "INV", "CKINV")) and "A" in pins:
                net = pins["A"]
            else:
                break
        return gates

    # Clock gates: by name where the RTL names them, else by the start gate
    # above most of the registers that they clock. A gate that clocks only
    # new registers is new.
    gate_map = {}
    added_gates = []
    clocked = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if is_register(master) and name in register_map:
            clocked[pins.get("CLK")].append(register_map[name])
    for name, (master, pins) in sorted(new.cells.items()):
        if not is_clock_gate(master):
            continue
        if not ANONYMOUS.match(name) and name in start.cells:
            gate_map[name] = [name]
            continue
        votes = Counter()
        for register in clocked.get(pins.get("GCLK"), []):
            above = functional_gates(start, register)
            votes[above[0] if above else None] += 1
        if votes and votes.most_common(1)[0][0] is not None:
            gate_map[name] = sorted(gate for gate in votes if gate is not None)
            continue
        loads = [cell for cell, pin in new.loads.get(pins.get("GCLK"), [])]
        if any(cell in added_registers for cell in loads):
            added_gates.append(name)
            continue
        sys.exit(f"eco_diff: clock gate {name} clocks no new register and no gated start register")
    start_gate_source = {start_gate: name for name, gates in gate_map.items() for start_gate in gates}

    def new_enable(register):
        value = MASK
        for gate in functional_gates(new, register):
            value &= new_sim.of(new.cells[gate][1]["ENA"])
        return value

    def start_enable(register):
        """Enable of a start register once the gates' enables are patched."""
        value = MASK
        for gate in functional_gates(start, register):
            if gate in start_gate_source:
                value &= new_sim.of(new.cells[start_gate_source[gate]][1]["ENA"])
            else:
                value &= view_sim.of(view.cells[gate][1]["ENA"])
        return value

    def next_state(enable, data, output):
        held = MASK ^ output
        return (enable & data) | ((MASK ^ enable) & held)

    rewire = []
    regated = []
    for name, (master, pins) in sorted(new.cells.items()):
        if new_sim.is_gate(name) or name in added_registers or name in added_gates:
            continue
        start_names = gate_map[name] if is_clock_gate(master) else [register_map.get(name, name)]
        for start_name in start_names:
            if start_name not in start.cells:
                sys.exit(f"eco_diff: {name} ({master}) is not in the start database")
            start_pins = view.cells[start_name][1]
            for pin, net in sorted(pins.items()):
                if is_output(master, pin) or pin in ("CLK", "clk") or net is None:
                    continue
                if pin not in start_pins:
                    sys.exit(f"eco_diff: pin {pin} of {name} is not in the start database")
                new_value = new_sim.of(net)
                start_value = view_sim.of(start_pins[pin])
                if is_register(master) and pin == "D":
                    output = new_sim.of(pins["QN"])
                    wanted = next_state(new_enable(name), new_value, output)
                    enable = start_enable(start_name)
                    if next_state(enable, start_value, output) == wanted:
                        continue
                    if next_state(enable, new_value, output) != wanted:
                        if args.debug:
                            en_n = new_enable(name)
                            print("DEBUG", name, start_name, bin(en_n).count("1"), bin(enable).count("1"),
                                  bin(new_value ^ start_value).count("1"),
                                  bin(wanted ^ next_state(enable, start_value, output)).count("1"),
                                  functional_gates(new, name), functional_gates(start, start_name))
                        regated.append(name)
                        continue
                elif new_value == start_value:
                    continue
                need(net)
                rewire.append((start_name, pin, net))
    # A register whose gating differs from the new netlist's (its enable
    # moved between a clock gate and its data, or to another gate) takes the
    # new netlist's clock and data.
    for name in regated:
        start_name = register_map[name]
        net = new.cells[name][1]["D"]
        need(net)
        rewire.append((start_name, "D", net))

    ports = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port not in new.driver:
            continue
        if any(fnmatch.fnmatch(port, pattern) for pattern in args.inserted):
            continue
        if new_sim.of(port) == view_sim.of(port):
            continue
        need(port)
        ports.append((port, port))

    for name in added_registers + added_gates:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if not is_output(master, pin) and pin not in ("CLK", "SE"):
                need(net)
    while stack:
        cell = stack.pop()
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if not is_output(master, pin):
                need(net)

    def reference(net):
        if net is None:
            return None
        if net.startswith("const:"):
            return {"const": 1 if net.endswith("1") else 0}
        if net in mapped and mapped[net][0] == "start":
            return {"start": mapped[net][1]}
        if net in mapped:
            net = mapped[net][1]
        return {"new": args.prefix + "net_" + net.strip("_").translate(SAFE)}

    # Clock of each new register and gate: its new gate, the start gate that
    # its new gate maps to, or else the start gate above most of the start
    # registers on the same clock net of the new netlist
    siblings = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if is_register(master) and name in register_map:
            siblings[pins.get("CLK")].append(register_map[name])

    def clock_of(name, clock):
        if clock in new.driver:
            driver = new.driver[clock][0]
            if driver in added_gates:
                return {"gate": args.prefix + driver.strip("_")}, "new gate"
            if driver in gate_map:
                gates = gate_map[driver]
                return {"root": [start.cells[gate][1]["GCLK"] for gate in gates]}, "mapped gate"
        votes = Counter(gate_above(start, sibling) for sibling in siblings.get(clock, []))
        if not votes:
            sys.exit(f"eco_diff: {name} shares its clock with no start register")
        (kind, source), count = votes.most_common(1)[0]
        if kind == "gate":
            return {"root": [start.cells[source][1]["GCLK"]]}, f"{count} of {sum(votes.values())}"
        if kind == "net":
            return {"root": [source]}, f"{count} of {sum(votes.values())}"
        sys.exit(f"eco_diff: clock of {name} ends at cell {source}")

    reclock = []
    for name in regated:
        clock, why = clock_of(name, new.cells[name][1]["CLK"])
        reclock.append({"inst": register_map[name], "clock": clock, "clock_from": why})

    registers_out = []
    for name in added_registers:
        master, pins = new.cells[name]
        clock, why = clock_of(name, pins.get("CLK"))
        registers_out.append({"name": name, "master": master, "clock": clock, "clock_from": why,
                              "pins": {pin: reference(net) for pin, net in sorted(pins.items())
                                       if pin != "CLK"}})
    for name in added_gates:
        master, pins = new.cells[name]
        clock, why = clock_of(name, pins.get("CLK"))
        registers_out.append({"name": args.prefix + name.strip("_"), "master": master, "clock": clock,
                              "clock_from": why,
                              "pins": {"ENA": reference(pins["ENA"]),
                                       "GCLK": {"new": args.prefix + "net_" + pins["GCLK"].strip("_")}}})

    cells = []
    for target, (master, other) in sorted(decomposed.items()):
        source = moved[target]
        cells.append({"name": args.prefix + "split_" + target.strip("_").translate(SAFE),
                      "source": None, "master": master,
                      "pins": {"A": {"start": target}, "B": reference(other), "Y": reference(source)}})
    for cell in sorted(patch):
        master, pins = patch[cell]
        cells.append({"name": args.prefix + cell.strip("_").translate(SAFE),
                      "source": cell, "master": master,
                      "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})
    result = {
        "cells": cells,
        "registers": registers_out,
        "rewire": [{"inst": inst, "pin": pin, "net": reference(net)} for inst, pin, net in rewire],
        "ports": [{"port": port, "net": reference(net)} for port, net in ports],
        "reclock": reclock,
        "moves": [{"net": target, "to": reference(source)} for target, source in sorted(moved.items())],
        "removed_registers": removed_registers,
        "anonymous_registers": {a: register_map.get(a) for a in new_anonymous},
    }
    # Loops: the patched netlist is built as a graph, and a new net whose
    # rectification lies on a combinational loop (its logic reads, through
    # other rectifications, what its own loads drive) serves as no
    # rectification, and the patch is found again.
    def node(reference_value):
        if reference_value is None:
            return None
        if "start" in reference_value:
            return "S:" + reference_value["start"]
        if "new" in reference_value:
            return "P:" + reference_value["new"]
        return None

    moved_to = {target: node(reference(source)) for target, source in moved.items()}
    edges = defaultdict(set)
    for name, (master, pins) in start.cells.items():
        if not start_sim.is_gate(name):
            continue
        outputs = [net for pin, net in pins.items() if is_output(master, pin) and net is not None]
        for pin, net in pins.items():
            if is_output(master, pin) or net is None:
                continue
            source = moved_to.get(net, "S:" + net)
            for output in outputs:
                edges[source].add("S:" + output)
    for cell in cells:
        outputs = [node(value) for pin, value in cell["pins"].items() if value and is_output(cell["master"], pin)]
        for pin, value in cell["pins"].items():
            if value is None or is_output(cell["master"], pin):
                continue
            for output in outputs:
                edges[node(value)].add(output)
    sources = {node(reference(source)): source for target, source in moved.items()}
    colour = {}
    on_loop = set()
    for root in list(edges):
        if root in colour:
            continue
        stack = [(root, iter(sorted(edges.get(root, ()))))]
        path = [root]
        colour[root] = 1
        while stack:
            current, children = stack[-1]
            child = next(children, None)
            if child is None:
                colour[current] = 2
                stack.pop()
                path.pop()
                continue
            if colour.get(child) == 1:
                loop = path[path.index(child):]
                found = [sources[item] for item in loop if item in sources]
                if not found:
                    sys.exit(f"eco_diff: combinational loop without a rectified net: {loop[:8]}")
                on_loop.update(found)
                continue
            if child not in colour:
                colour[child] = 1
                path.append(child)
                stack.append((child, iter(sorted(edges.get(child, ())))))
    if on_loop:
        avoid = sorted(set(args.avoid) | on_loop)
        if len(avoid) > 60 or not on_loop - set(args.avoid):
            sys.exit(f"eco_diff: combinational loops through rectified nets {sorted(on_loop)[:10]}")
        print(f"eco_diff: rectifications on a loop, found again without them: {sorted(on_loop)}")
        os.execv(sys.executable, [sys.executable] + strip_avoid(sys.argv) + ["--avoid"] + avoid)

    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    # Synthesis numbers the names it makes up, so a number of the new netlist
    # can name another object in the start. The copy for the equivalence
    # check gives anonymous registers their start names and marks every other
    # numbered name as the new netlist's own.
    if args.renamed:
        renames = {name: start_name for name, start_name in register_map.items()
                   if name != start_name}
        # Clock gates and their outputs take the start's names, which the
        # start's clock trees carry (clknet_0__082256_, for example).
        old = Netlist(args.old) if args.old else None
        for name, gates in gate_map.items():
            if not ANONYMOUS.match(name) or old is None:
                continue
            match = re.match(r"^(_\d+_)(?:_\w+)?$", gates[0])
            if match and match.group(1) in old.cells:
                renames[name] = match.group(1)
                renames[new.cells[name][1]["GCLK"]] = old.cells[match.group(1)][1]["GCLK"]

        def rename(match):
            name = match.group(0)
            return renames.get(name, "_n" + name[1:])

        text = open(args.new).read()
        text = re.sub(r"(?<![\w$\\.])_\d+_(?![\w$])", rename, text)
        for name, start_name in renames.items():
            if not ANONYMOUS.match(name):
                text = text.replace("\\" + name + " ", "\\" + start_name + " ")
        with open(args.renamed, "w") as handle:
            handle.write(text)
    print(f"eco_diff: {len(cells)} gates, {len(registers_out)} new registers, "
          f"{len(rewire)} sink pins and {len(ports)} ports rewired, {len(reclock)} registers reclocked, "
          f"{len(removed_registers)} registers removed, "
          f"{len(moved)} start nets rectified in {rounds} rounds, {len(decomposed)} of them by one gate")


if __name__ == "__main__":
    main()
