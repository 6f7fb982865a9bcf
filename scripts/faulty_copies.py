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


def group_end(text, start):
    """Index of the brace that closes the Liberty group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unclosed group")


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist, layout or timing model")
    parser.add_argument("fault", choices=["scan-enable", "scan-open", "unknown-valid", "slvt", "core-edge", "late-arc"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--chains", help="chain report of scripts/scan_chains.py")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--models", default="rtl/models", help="folder of the memory models")
    parser.add_argument("--pin", default="out_valid", help="output of the timing model to slow down")
    parser.add_argument("--delay", type=float, default=50.0, help="delay to add, in the library's time unit")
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

    elif arguments.fault == "late-arc":
        # Slow down the late clock-to-output arc of one pin. The early arc has an sdf_cond.
        pin_start = text.index(f'pin("{arguments.pin}")')
        pin_end = group_end(text, pin_start)
        position = pin_start
        while True:
            position = text.find("timing()", position, pin_end)
            if position < 0:
                raise ValueError(f"no late clock-to-output arc on {arguments.pin}")
            end = group_end(text, position)
            arc = text[position:end]
            if re.search(r"timing_type\s*:\s*rising_edge", arc) and "sdf_cond" not in arc:
                break
            position = end

        def slower(match):
            numbers = [f"{float(value) + arguments.delay:g}" for value in match.group(2).split(",")]
            return f'{match.group(1)}{",".join(numbers)}"'

        tables = re.compile(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\([^;]*\);')
        changed, count = tables.subn(lambda table: re.sub(r'(")([^"]*)"', slower, table.group(0)), arc)
        if count != 2:
            raise ValueError(f"expected a rise and a fall table on {arguments.pin}, found {count}")
        text = text[:position] + changed + text[end:]
        print(f"Fault: {arguments.delay:g} added to the late clock-to-output arc of {arguments.pin}")

    with open(arguments.copy, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
