#!/usr/bin/env python3
# Threshold-voltage share of a layout

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_figures import PHYSICAL_CELL, def_components, flavour, netlist_instances  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour")
    parser.add_argument("layout", help="DEF, or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", default="", help="macro masters, which are not counted")
    arguments = parser.parse_args()
    macros = set(arguments.macros.split())

    print(f"Reading {arguments.layout}")
    try:
        if arguments.layout.endswith(".def"):
            instances = def_components(arguments.layout)
        else:
            instances = netlist_instances(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Count logic cells by flavour, physical-only cells apart
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    unknown = []
    for name, master in instances:
        if master in macros:
            continue
        kind = flavour(master)
        if kind is None:
            unknown.append(f"{name} ({master})")
        elif PHYSICAL_CELL.match(master):
            physical += 1
        else:
            counts[kind] += 1
    if unknown:
        print(f"FAIL: {len(unknown)} instances of no known flavour, such as {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells found")
        return 1

    for kind, count in counts.items():
        print(f"  {kind:4s} {count:7d}  {100.0 * count / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"  {total} logic cells, {physical} tap, filler and decap cells left out")
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.1f}% is above {arguments.limit:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
