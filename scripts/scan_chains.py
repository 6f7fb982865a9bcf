#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, drivers, model_files, port_directions  # noqa: E402

BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(SL|L|R)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(SL|L|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(SL|L|R)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(SL|L|R)$")
AND_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_(SL|L|R)$")


class ChainError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--models", default="rtl/models", help="folder of the macro models")
    parser.add_argument("--report", help="chain report to write")
    parser.add_argument("--plusargs", help="bench arguments to write")
    parser.add_argument("--clocks", default="core_clk*7,reg_clk",
                        help="expected clock of each chain, NAME*COUNT allowed")
    arguments = parser.parse_args()

    print(f"Reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
        driven = drivers(netlist, port_directions(model_files(os.environ.get("FLOW_HOME", ""), arguments.models)))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    print(f"  {len(netlist.instances)} instances, {len(flops)} scan flops")

    def source(net):
        """The instance and pin driving a net, the port name, or None."""
        seen = set()
        while net not in driven:
            if net in netlist.inputs:
                return ("PORT", net)
            if net in netlist.assigns and net not in seen:
                seen.add(net)
                net = netlist.assigns[net]
                continue
            return None
        return driven[net]

    def through_buffers(net):
        """Walk back over buffers and inverters: the first other driver and the inversions."""
        inversions = 0
        for _ in range(1000):
            driver = source(net)
            if driver is None or driver[0] == "PORT":
                return driver, inversions
            master, connections = netlist.instances[driver[0]]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = connections.get("A", "")
                continue
            return driver, inversions
        raise ChainError(f"buffer loop behind {net}")

    def clock_root(flop):
        net = netlist.instances[flop][1].get("CLK", "")
        for _ in range(100):
            driver, _ = through_buffers(net)
            if driver is None:
                return "undriven"
            if driver[0] == "PORT":
                return driver[1]
            master, connections = netlist.instances[driver[0]]
            if not CLOCK_GATE.match(master):
                return f"{driver[0]} ({master})"
            net = connections.get("CLK", "")
        return "loop"

    expected_clocks = []
    for entry in arguments.clocks.split(","):
        name, _, count = entry.partition("*")
        expected_clocks.extend([name] * int(count or 1))

    failures = []
    chains = []
    for chain in range(arguments.chains):
        port = f"scan_out[{chain}]"
        try:
            if port not in netlist.outputs:
                raise ChainError(f"no port {port}")

            # Find the test-mode gate in front of the scan output
            gate, inversions = through_buffers(port)
            if gate is None or gate[0] == "PORT":
                raise ChainError(f"{port} is not driven by a gate")
            master, connections = netlist.instances[gate[0]]
            if not AND_GATE.match(master):
                raise ChainError(f"{port} is driven by {gate[0]} ({master}), not an AND gate")
            chain_net = None
            for pin, other in (("A", "B"), ("B", "A")):
                driver, _ = through_buffers(connections.get(pin, ""))
                if driver == ("PORT", "test_mode"):
                    chain_net = connections.get(other, "")
            if chain_net is None:
                raise ChainError(f"the gate {gate[0]} in front of {port} is not gated by test_mode")

            # Walk back from flop to flop until the scan input
            members = []
            net = chain_net
            while True:
                driver, hops = through_buffers(net)
                inversions += hops
                if driver is None:
                    where = f"the scan input of {members[-1]}" if members else f"the gate in front of {port}"
                    raise ChainError(f"{where} (net {net}) has no driver")
                if driver[0] == "PORT":
                    if driver[1] != f"scan_in[{chain}]":
                        raise ChainError(f"the chain starts at port {driver[1]}, not scan_in[{chain}]")
                    break
                name, pin = driver
                master, connections = netlist.instances[name]
                if not (SCAN_FLOP.match(master) and pin == "QN"):
                    raise ChainError(f"{name} ({master}, pin {pin}) breaks the chain before "
                                     f"{members[-1] if members else port}")
                if name in members:
                    raise ChainError(f"the chain loops at {name}")
                members.append(name)
                inversions += 1
                net = connections.get("SI", "")
            if not members:
                raise ChainError("no flop between the scan input and the scan output")
            members.reverse()
            clocks = sorted({clock_root(flop) for flop in members})
            chains.append((chain, members, inversions % 2, clocks))
            print(f"  chain {chain}: {len(members)} flops, {'inverting' if inversions % 2 else 'in phase'}, "
                  f"clock {', '.join(clocks)}, {members[0]} to {members[-1]}")
            if chain < len(expected_clocks) and clocks != [expected_clocks[chain]]:
                failures.append(f"chain {chain} is clocked by {', '.join(clocks)}, not {expected_clocks[chain]}")
        except ChainError as error:
            failures.append(f"chain {chain}: {error}")
            chains.append((chain, [], 0, []))

    # Every scan flop on exactly one chain
    counted = {}
    for _, members, _, _ in chains:
        for flop in members:
            counted[flop] = counted.get(flop, 0) + 1
    unchained = sorted(flops - set(counted))
    shared = sorted(flop for flop, count in counted.items() if count > 1)
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flops are on more than one chain, such as {shared[0]}")
    print(f"  {sum(len(members) for _, members, _, _ in chains)} flops on {len(chains)} chains")

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# Scan chains traced from {arguments.netlist} by scripts/scan_chains.py\n")
            report.write("# chain position flop\n")
            for chain, members, _, _ in chains:
                for position, flop in enumerate(members):
                    report.write(f"{chain} {position} {flop}\n")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain, members, inverting, _ in chains:
                plusargs.write(f"+chain_length{chain}={len(members)} +chain_invert{chain}={inverting}\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"Chains: {len(chains)} traced, lengths {' '.join(str(len(members)) for _, members, _, _ in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
