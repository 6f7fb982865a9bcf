#!/usr/bin/env python3
# Functional patch between two syntheses

"""Find what the patched RTL's netlist changes against the frozen one and write it as a patch
for the layout: new gates and flip-flops, and the flip-flop inputs to reconnect.

Registers and ports match by name. The patch copies the fan-in cones of the changed register
inputs from the new netlist back to registers and ports, so that no frozen gate takes new loads,
which would slow its own paths. With --reuse-gates, a gate of the new netlist whose output
exists in the frozen one by structure (its cell function, its output pin and what drives each of
its inputs, traced back to registers, ports and constants) is reused instead of copied.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import Netlist, drivers, model_files, port_directions  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")


def sequential(master):
    return master.startswith(SEQUENTIAL)


def function(master):
    """A cell's logic function: its name without drive strength and threshold flavour."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", master)


class Structure:
    """Structural keys of every net of one netlist."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.driven = drivers(netlist, outputs)
        self.keys = {}
        self.nets_by_key = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.keys[current] = source
                stack.pop()
                continue
            name, pin = self.driven[current]
            master, connections = self.netlist.instances[name]
            inputs = sorted((p, n) for p, n in connections.items() if p not in self.outputs[master])
            pending = [n for _, n in inputs if n not in self.keys]
            if pending:
                stack.extend(pending)
                continue
            # A buffer passes its input's key on
            if function(master) == "BUF":
                self.keys[current] = self.keys[inputs[0][1]]
            else:
                self.keys[current] = ("gate", function(master), pin, tuple((p, self.keys[n]) for p, n in inputs))
            stack.pop()
        return self.keys[net]

    def source(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.driven:
            return ("undriven", net)
        name, pin = self.driven[net]
        master = self.netlist.instances[name][0]
        if sequential(master):
            return ("register", name, pin)
        return None

    def index(self, present=None):
        """Index the nets by key, keeping those whose driver is still in the layout."""
        for net in self.driven:
            name = self.driven[net][0]
            if present is not None and name not in present:
                continue
            self.nets_by_key.setdefault(self.key(net), net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="the frozen design's synthesized netlist")
    parser.add_argument("patched", help="the patched RTL's synthesized netlist")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--layout", required=True,
                        help="the frozen layout's netlist: a frozen gate is reused only if the layout still has it")
    parser.add_argument("--reuse-gates", action="store_true",
                        help="reuse frozen gates too, not only registers and ports")
    parser.add_argument("--output", required=True, help="patch for the layout script (Tcl lists)")
    args = parser.parse_args()

    outputs = port_directions(model_files(args.flow_home, args.models))
    print(f"Reading {args.frozen}")
    frozen = Structure(Netlist(args.frozen), dict(outputs))
    print(f"Reading {args.patched}")
    patched = Structure(Netlist(args.patched), dict(outputs))
    print(f"Reading {args.layout}")
    layout = Netlist(args.layout)
    frozen.index(set(layout.instances))
    outputs = patched.outputs

    # Find the added registers, and the register inputs that they reach through gates. The
    # patch covers changes that reach the frozen registers only through added ones, and the
    # sign-off's equivalence check proves the patched layout against the new netlist.
    added = sorted(name for name, (master, _) in patched.netlist.instances.items()
                   if sequential(master) and name not in frozen.netlist.instances)
    removed = sorted(name for name, (master, _) in frozen.netlist.instances.items()
                     if sequential(master) and name not in patched.netlist.instances)
    if removed:
        raise SystemExit(f"FAIL: registers removed: {removed[:10]}")
    loads = {}
    for name, (master, connections) in patched.netlist.instances.items():
        for pin, net in connections.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append((name, pin))
    changed = set()
    seen = set()
    stack = []
    for name in added:
        master, connections = patched.netlist.instances[name]
        stack.extend(net for pin, net in connections.items() if pin in outputs[master])
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched.netlist.outputs:
            raise SystemExit(f"FAIL: an added register reaches output {net}")
        for name, pin in loads.get(net, []):
            master, connections = patched.netlist.instances[name]
            if sequential(master):
                if name not in added:
                    changed.add((name, pin, connections[pin]))
                continue
            stack.extend(n for p, n in connections.items() if p in outputs[master])
    changed = sorted(changed)
    for name, pin, _ in changed:
        if function(frozen.netlist.instances[name][0]) != function(patched.netlist.instances[name][0]):
            raise SystemExit(f"FAIL: {name} changed its function")

    # Collect the new gates behind the changed and added inputs
    roots = [net for _, _, net in changed]
    for name in added:
        master, connections = patched.netlist.instances[name]
        roots.extend(net for pin, net in connections.items() if pin not in outputs[master])
    gates = {}
    boundary = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        key = patched.key(net)
        if key[0] == "const" or (key[0] == "register" and key[1] in added):
            continue
        if key[0] == "port" and key[1] in frozen.netlist.inputs:
            boundary[net] = key[1]
            continue
        if key in frozen.nets_by_key and (args.reuse_gates or key[0] == "register"):
            boundary[net] = frozen.nets_by_key[key]
            continue
        if key[0] != "gate":
            raise SystemExit(f"FAIL: {net} ({key[:2]}) has no match in the frozen netlist")
        name, _ = patched.driven[net]
        if name in gates:
            continue
        master, connections = patched.netlist.instances[name]
        gates[name] = (master, connections)
        stack.extend(n for p, n in connections.items() if p not in outputs[master])

    # Write the patch: new nets by their patched names, reused nets by the frozen driver
    def reference(net):
        if net in ("1'b0", "1'b1"):
            return ["constant", net[-1]]
        if net in boundary:
            old = boundary[net]
            if old in frozen.netlist.inputs:
                return ["port", old]
            name, pin = frozen.driven[old]
            return ["driver", name, pin, old]
        return ["new", net]

    with open(args.output, "w") as file:
        file.write("# Generated by eco/patch_netlist.py from the two synthesized netlists\n")
        file.write(f"set patch_gates {{\n")
        for name, (master, connections) in sorted(gates.items()):
            pins = " ".join(f"{{{pin} {{{' '.join(reference(net))}}}}}" for pin, net in sorted(connections.items()))
            file.write(f"    {{{{{name}}} {master} {{{pins}}}}}\n")
        file.write("}\n")
        file.write("set patch_registers {\n")
        for name in added:
            master, connections = patched.netlist.instances[name]
            pins = " ".join(f"{{{pin} {{{' '.join(reference(net))}}}}}" for pin, net in sorted(connections.items()))
            file.write(f"    {{{{{name}}} {master} {{{pins}}}}}\n")
        file.write("}\n")
        file.write("set patch_inputs {\n")
        for name, pin, net in changed:
            file.write(f"    {{{{{name}}} {pin} {{{' '.join(reference(net))}}}}}\n")
        file.write("}\n")

    print(f"Registers added: {len(added)}")
    for name in added:
        print(f"  {name}")
    print(f"Register inputs changed: {len(changed)}")
    for name, pin, _ in changed[:40]:
        print(f"  {name}/{pin}")
    print(f"Gates in the patch: {len(gates)}")
    print(f"Nets reused from the frozen netlist: {len(boundary)}")


if __name__ == "__main__":
    main()
