#!/usr/bin/env python3
# ==============================================================================
# eco_check.py : patched netlist against the new one, by simulation
# ==============================================================================
"""Simulates the patched database's netlist and the new synthesized netlist on
patterns drawn afresh, and compares every register's next state (with its
clock gates), every macro input and every output port. The patch was found
on other patterns, so a match that held only there shows here. This is a
screen ahead of the formal equivalence check, not a proof."""

import argparse
import importlib.util
import os
import sys

spec = importlib.util.spec_from_file_location(
    "eco_diff", os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_diff.py"))
eco = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco)


def clock_gates(netlist, register):
    gates = []
    net = netlist.cells[register][1].get("CLK")
    for _ in range(64):
        if net not in netlist.driver:
            break
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if eco.is_clock_gate(master):
            if not cell.startswith("u_test_clocks."):
                gates.append(cell)
            net = pins["CLK"]
        elif master.startswith(("BUF", "INV", "CKINV")) and "A" in pins:
            net = pins["A"]
        else:
            break
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--patched", required=True, help="netlist of the patched database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--seeds", type=int, nargs="+", default=[7, 11, 13])
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out"])
    args = parser.parse_args()

    new = eco.Netlist(args.new)
    patched = eco.Netlist(args.patched)
    functions = eco.read_functions(args.liberty, {m for m, p in new.cells.values()} |
                                   {m for m, p in patched.cells.values()})

    # Registers by name, by the name before the $, and the few anonymous
    # ones in order
    new_registers = sorted(n for n, (m, p) in new.cells.items() if eco.is_register(m))
    patched_registers = {n for n, (m, p) in patched.cells.items()
                         if eco.is_register(m) and not m.startswith("DLL")}
    by_base = {}
    for name in patched_registers:
        by_base.setdefault(name.split("$")[0], []).append(name)
    names = {}
    for name in new_registers:
        if name in patched_registers:
            names[name] = name
        elif len(by_base.get(name.split("$")[0], [])) == 1:
            names[name] = by_base[name.split("$")[0]][0]
    left_new = [n for n in new_registers if n not in names]
    left_patched = sorted(patched_registers - set(names.values()))
    if len(left_new) != len(left_patched) or any(not eco.ANONYMOUS.match(n) for n in left_new + left_patched):
        sys.exit(f"eco_check: registers without a partner: {left_new[:5]} {left_patched[:5]}")
    names.update(zip(left_new, left_patched))

    def compare(seed):
        def leaf(key):
            if key[0] == "port" and key[1] in args.hold:
                return 0
            return eco.pattern(f"check{seed}:{key!r}", f"check{seed}:{eco.leaf_group(key)}")

        new_sim = eco.Simulation(new, functions,
                                 lambda key: leaf(("cell", names.get(key[1], key[1]), key[2])
                                                  if key[0] == "cell" else key))
        patched_sim = eco.Simulation(patched, functions, leaf)

        def enable(sim, netlist, register):
            value = eco.MASK
            for gate in clock_gates(netlist, register):
                value &= sim.of(netlist.cells[gate][1]["ENA"])
            return value

        differ = []
        for name, target in sorted(names.items()):
            held = eco.MASK ^ new_sim.of(new.cells[name][1]["QN"])
            states = []
            for sim, netlist, register in ((new_sim, new, name), (patched_sim, patched, target)):
                gate = enable(sim, netlist, register)
                data = sim.of(netlist.cells[register][1]["D"])
                states.append((gate & data) | ((eco.MASK ^ gate) & held))
            if states[0] != states[1]:
                differ.append(f"register {target}")
        for name, (master, pins) in sorted(new.cells.items()):
            if eco.is_register(master) or eco.is_clock_gate(master) or master in functions:
                continue
            for pin, net in sorted(pins.items()):
                if eco.is_output(master, pin) or pin == "clk" or net is None:
                    continue
                if new_sim.of(net) != patched_sim.of(patched.cells[name][1][pin]):
                    differ.append(f"macro pin {name}/{pin}")
        for port, direction in sorted(new.ports.items()):
            if direction != "output" or any(port.startswith(prefix) for prefix in args.inserted):
                continue
            if new_sim.of(port) != patched_sim.of(port):
                differ.append(f"port {port}")
        return differ

    differ = []
    for seed in args.seeds:
        differ += compare(seed)
    differ = sorted(set(differ))

    print(f"eco_check: {len(names)} registers, macro inputs and output ports compared on "
          f"{len(args.seeds)} sets of {eco.WIDTH} fresh patterns, {len(differ)} differ")
    for line in differ[:40]:
        print(f"eco_check: differs: {line}")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
