#!/usr/bin/env python3
# Faulty inputs for the own checks

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, drivers, model_files, port_directions  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement in netlist text."""
    match = re.search(rf"\s(?:\\{re.escape(name)}\s|{re.escape(name)}\s*\()", text)
    if not match:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.start())


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise ValueError(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def middle_flop(chain_report, chain):
    members = []
    with open(chain_report) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and not line.startswith("#") and int(fields[0]) == chain:
                members.append(fields[2])
    if not members:
        raise ValueError(f"chain {chain} is not in {chain_report}")
    return members[len(members) // 2]


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist or layout")
    parser.add_argument("fault", choices=["scan-enable", "scan-open", "unknown-valid", "slvt", "core-edge"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--chains", help="chain report of scripts/scan_chains.py")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--models", default="rtl/models", help="folder of the memory models")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()

    if arguments.fault in ("scan-enable", "scan-open"):
        # Hold one flop in capture, or cut its scan input, halfway down a chain
        flop = middle_flop(arguments.chains, arguments.chain)
        if arguments.fault == "scan-enable":
            text = rewire(text, flop, "SE", "1'b0")
            print(f"Fault: scan enable of {flop} (chain {arguments.chain}) tied low")
        else:
            text = rewire(text, flop, "SI", "1'b0")
            print(f"Fault: scan input of {flop} (chain {arguments.chain}) tied low")

    elif arguments.fault == "unknown-valid":
        # Feed the out_valid register from an undriven wire
        netlist = Netlist(arguments.source)
        driven = drivers(netlist, port_directions(model_files(os.environ.get("FLOW_HOME", ""), arguments.models)))
        net = netlist.assigns.get("out_valid", "out_valid")
        for _ in range(20):
            name, pin = driven[net]
            master, connections = netlist.instances[name]
            if master.startswith("SDF"):
                break
            net = connections["A"]
        else:
            raise ValueError("no register found behind out_valid")
        text = rewire(text, name, "D", "unknown_source")
        text = text.replace("\n wire ", "\n wire unknown_source;\n wire ", 1)
        print(f"Fault: D of {name} left undriven")

    elif arguments.fault == "slvt":
        # Swap two cells in five to their SLVT twins
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS")
        index = 0

        def swap(match):
            nonlocal index
            index += 1
            if index % 5 in (0, 1) and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "
            return match.group(0)

        body = re.sub(r"(\n\s*-\s+\S+\s+)(\w+)_ASAP7_75t_[LR] ", swap, text[start:end])
        text = text[:start] + body + text[end:]
        print("Fault: two cells in five swapped to SLVT")

    elif arguments.fault == "core-edge":
        # Drop the eight top rows, which moves the north core edge down
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)
        heights = sorted({int(y) for y in rows})
        if len(heights) < 10:
            raise ValueError("too few rows")
        cut = heights[-8]
        text = re.sub(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)[^\n]*\n",
                      lambda match: "" if int(match.group(1)) >= cut else match.group(0), text, flags=re.M)
        print(f"Fault: rows from y = {cut} up removed")

    with open(arguments.copy, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
