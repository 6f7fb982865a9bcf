#!/usr/bin/env python3
"""Cells, flip-flops and cell area per unit of a flat gate netlist.

Flip-flops, clock gates and memories carry their unit in their instance name. Every
other cell is given to the unit of the nearest register or memory that it feeds
(a breadth-first walk backwards from all sequential inputs at once); cells that feed
only output ports count as 'ports'. Areas come from the slow-corner Liberty files.

Usage: unit_cells.py NETLIST LIB_DIR [--csv FILE] [--depth N]
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def cell_areas(lib_dir):
    areas = {}
    for path in glob.glob(os.path.join(lib_dir, "*SS_nldm*.lib*")) + glob.glob(
            os.path.join(lib_dir, "fakeram*.lib")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    outputs = set()
    for match in re.finditer(r"\boutput\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for name in match.group(2).split(","):
            outputs.add(name.strip())
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                         re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, re.S):
            nets = [n.strip() for n in pin.group(2).strip("{} \n").split(",") if n.strip()]
            connections[pin.group(1)] = nets
        instances.append((cell, name, connections))
    return instances, outputs


def unit_of(name, depth):
    parts = name.split(".")
    unit = parts[0]
    if unit.startswith("_"):
        return None
    return ".".join(parts[:depth]) if depth > 1 and len(parts) > depth else unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("lib_dir")
    parser.add_argument("--csv")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    areas = cell_areas(args.lib_dir)
    instances, _ = read_netlist(args.netlist)
    if not instances:
        sys.exit("unit_cells: no instances read from " + args.netlist)
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = index
    unit = [None] * len(instances)
    queue = collections.deque()
    for index, (cell, name, pins) in enumerate(instances):
        sequential = cell.startswith(("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL"))
        if sequential:
            unit[index] = unit_of(name, args.depth) or "top"
            queue.append(index)
    # Walk backwards from every sequential cell at once
    while queue:
        index = queue.popleft()
        cell, name, pins = instances[index]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    queue.append(source)
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    missing = set()
    for index, (cell, name, pins) in enumerate(instances):
        owner = unit[index] or "ports"
        if cell.startswith("fakeram"):
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        row = totals[owner]
        row[0] += 1
        row[2] += areas[cell]
        if cell.startswith(("DFF", "SDF")):
            row[1] += 1
            row[3] += areas[cell]
    if missing:
        sys.exit("unit_cells: no Liberty area for " + ", ".join(sorted(missing)))
    lines = ["unit,cells,flops,area_um2,flop_area_um2"]
    for owner in sorted(totals, key=lambda key: -totals[key][0]):
        cells, flops, area, flop_area = totals[owner]
        lines.append(f"{owner},{cells},{flops},{area:.1f},{flop_area:.1f}")
    all_cells = sum(row[0] for row in totals.values())
    all_flops = sum(row[1] for row in totals.values())
    all_area = sum(row[2] for row in totals.values())
    all_flop_area = sum(row[3] for row in totals.values())
    lines.append(f"total,{all_cells},{all_flops},{all_area:.1f},{all_flop_area:.1f}")
    text = "\n".join(lines) + "\n"
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
