#!/usr/bin/env python3
# Starting utilization of the floorplan

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_figures import cell_sizes, def_core, lef_files, netlist_instances  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Synthesized area over the core of the floorplan")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("layout", help="DEF of the floorplan or of any later stage")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed difference in points")
    parser.add_argument("--macros", default="", help="macro masters")
    arguments = parser.parse_args()

    try:
        sizes = cell_sizes(lef_files(os.environ.get("FLOW_HOME", ""), arguments.macros.split()))
        print(f"Reading {arguments.netlist}")
        instances = netlist_instances(arguments.netlist)
        print(f"Reading {arguments.layout}")
        left, bottom, right, top, rows = def_core(arguments.layout, sizes)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Sum the areas of the synthesized cells and macros
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    missing = set()
    for _, master in instances:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master in arguments.macros.split():
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
    if missing:
        print(f"FAIL: no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return 1
    if not instances or cell_area == 0.0:
        print(f"FAIL: no cells read from {arguments.netlist}")
        return 1

    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"  cells {len(instances) - macros}, {cell_area:.1f} um2; macros {macros}, {macro_area:.1f} um2")
    print(f"  core {right - left:.3f} x {top - bottom:.3f} um from {rows} rows, {core_area:.1f} um2")
    if abs(utilization - arguments.target) > arguments.tolerance:
        print(f"FAIL: starting utilization {utilization:.2f}%, outside {arguments.target:g}% "
              f"+/- {arguments.tolerance:g} points")
        return 1
    print(f"PASS: starting utilization {utilization:.2f}%, within {arguments.target:g}% "
          f"+/- {arguments.tolerance:g} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
