#!/usr/bin/env python3
"""Logic depth of the link bank address path in a netlist.

Counts the gates on the deepest combinational path into each link macro's
address and enable pins, from a register, a macro output or an input port.
Buffers and inverters are counted apart from logic gates. The requirements
name this path as the known risk (six gates from a next pointer to a link
bank address). Usage: link_depth.py NETLIST.v
"""
import sys
from functools import lru_cache

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_diff import Netlist, is_output, is_register, is_clock_gate  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: link_depth.py NETLIST.v")
    netlist = Netlist(sys.argv[1])
    sys.setrecursionlimit(100000)

    def is_start(cell):
        master = netlist.cells[cell][0]
        return is_register(master) or is_clock_gate(master) or master.startswith("fakeram")

    @lru_cache(maxsize=None)
    def deepest(net):
        """(logic gates, buffers and inverters, path) behind a net."""
        if net not in netlist.driver:
            return (0, 0, (net,))
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if is_start(cell):
            return (0, 0, (cell,))
        best = (0, 0, ())
        for pin, source in pins.items():
            if source is None or is_output(master, pin) or source.startswith("const:"):
                continue
            best = max(best, deepest(source))
        plain = master.startswith(("BUF", "HB", "INV"))
        return (best[0] + (0 if plain else 1), best[1] + (1 if plain else 0), best[2] + (cell,))

    @lru_cache(maxsize=None)
    def from_pointer(net):
        """The same, over paths that start at a link macro's read data (the
        fetched next pointer); None where no such path exists."""
        if net not in netlist.driver:
            return None
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if is_start(cell):
            return (0, 0, (cell,)) if master.startswith("fakeram") and "link" in cell else None
        best = None
        for pin, source in pins.items():
            if source is None or is_output(master, pin) or source.startswith("const:"):
                continue
            found = from_pointer(source)
            if found is not None and (best is None or found > best):
                best = found
        if best is None:
            return None
        plain = master.startswith(("BUF", "HB", "INV"))
        return (best[0] + (0 if plain else 1), best[1] + (1 if plain else 0), best[2] + (cell,))

    targets = []
    for cell, (master, pins) in sorted(netlist.cells.items()):
        if not master.startswith("fakeram") or "link" not in cell:
            continue
        for pin, net in pins.items():
            if (pin.startswith("addr_in") or pin == "ce_in") and net and not net.startswith("const:"):
                targets.append((deepest(net), cell, pin))
    if not targets:
        sys.exit("link_depth: no link macro address pin found")
    targets.sort(reverse=True)
    (gates, plain, path), cell, pin = targets[0]
    print(f"link_depth: {len(targets)} link macro address and enable pins")
    print(f"link_depth: deepest {gates} logic gates and {plain} buffers or inverters, into {cell}/{pin}")
    print("link_depth: path " + " -> ".join(path))
    pointer = sorted(((from_pointer(net), cell, pin) for _, cell, pin in targets
                      for net in [netlist.cells[cell][1][pin]] if from_pointer(net) is not None),
                     reverse=True)
    if pointer:
        (gates, plain, path), cell, pin = pointer[0]
        print(f"link_depth: from the fetched pointer, {gates} logic gates and {plain} buffers or inverters, into {cell}/{pin}")
        print("link_depth: path " + " -> ".join(path))
    else:
        print("link_depth: no path from a link macro's read data to a link address")
    for depth in sorted({t[0][0] for t in targets}, reverse=True):
        print(f"link_depth: {sum(1 for t in targets if t[0][0] == depth)} pins at {depth} logic gates")


if __name__ == "__main__":
    main()
