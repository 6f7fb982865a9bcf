#!/usr/bin/env python3
"""Power by group from the sign-off's per-instance power table"""

import argparse
import csv
import re
import sys

CLOCK_NAMES = re.compile(r"^clkbuf_|^clkload|_clock$|_clock_feed$")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
EMPTY_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def group_of(instance, cell, macros):
    if cell in macros:
        return "memories"
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree and gates"
    if REGISTER_CELLS.match(cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=MW",
                        help="fixed power of each instance of a macro, as the specification states it")
    args = parser.parse_args()

    fixed = {}
    for entry in args.macro:
        cell, _, value = entry.partition("=")
        fixed[cell] = float(value)
    if not fixed:
        sys.exit("FAIL: no --macro CELL=MW given")

    print(f"Reading {args.table}")
    totals = {}
    memory_clock_pins = 0.0
    memory_fixed = 0.0
    leakage = 0.0
    memory_leakage = 0.0
    rows = 0
    memories = 0
    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"FAIL: {args.table} lacks the columns {sorted(needed)}")
        for row in reader:
            rows += 1
            cell = row["cell"]
            if EMPTY_CELLS.match(cell):
                continue
            internal = float(row["internal_w"]) * 1e3
            switching = float(row["switching_w"]) * 1e3
            cell_leakage = float(row["leakage_w"]) * 1e3
            group = group_of(row["instance"], cell, fixed)
            if group == "memories":
                memories += 1
                memory_clock_pins += internal
                memory_fixed += fixed[cell]
                memory_leakage += cell_leakage
                totals["memories' pins, switching"] = totals.get("memories' pins, switching", 0.0) + switching
            else:
                totals[group] = totals.get(group, 0.0) + internal + switching
                leakage += cell_leakage
    if not rows or not memories:
        sys.exit(f"FAIL: {args.table} has {rows} rows and {memories} memories")

    lines = [
        ("memories' fixed figures", memory_fixed),
        ("memories' clock pins", memory_clock_pins),
        ("memories' pins, switching", totals.get("memories' pins, switching", 0.0)),
        ("memories' leakage", memory_leakage),
        ("clock tree and gates", totals.get("clock tree and gates", 0.0)),
        ("registers", totals.get("registers", 0.0)),
        ("combinational", totals.get("combinational", 0.0)),
        ("standard cells' leakage", leakage),
    ]
    total = sum(value for _, value in lines)
    print(f"{rows} instances, {memories} memories")
    for name, value in lines:
        print(f"  {name:28s} {value:8.2f} mW")
    print(f"  {'total':28s} {total:8.2f} mW")


if __name__ == "__main__":
    main()
