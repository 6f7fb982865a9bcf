#!/usr/bin/env python3
"""Register groups on ungated clocks whose data rarely changes, from a sign-off power run"""

import argparse
import csv
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(SDF|DFF)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r"\[\d+\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run with power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--clock-rate", type=float, default=2e9, help="toggles a second of an ungated clock pin")
    parser.add_argument("--minimum", type=int, default=16, help="smallest group that may get a gate")
    parser.add_argument("--data-share", type=float, default=0.05,
                        help="largest share of clock edges at which the group's outputs toggle")
    args = parser.parse_args()

    power = {}
    table = f"{args.run}/power/instances.tsv"
    print(f"Reading {table}")
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if REGISTER.match(row["cell"]):
                power[row["instance"]] = float(row["internal_w"]) + float(row["switching_w"])
    activity = {}
    for line in open(f"{args.run}/activity/activity.tcl"):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not power or not activity:
        sys.exit(f"FAIL: no registers or no activity in {args.run}")

    groups = defaultdict(list)
    missing = 0
    for name, watts in power.items():
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock is None or output is None:
            missing += 1
            continue
        stem = BIT.sub("[*]", name.split("$")[0])
        groups[stem].append((clock, output, watts))
    print(f"{len(power)} registers, {missing} without activity, {len(groups)} groups")
    if missing > len(power) // 100:
        sys.exit("FAIL: over one register in a hundred has no activity")

    # Groups clocked every cycle whose outputs change on few edges
    candidates = []
    for stem, members in groups.items():
        if len(members) < args.minimum:
            continue
        if min(clock for clock, _, _ in members) < 0.99 * args.clock_rate:
            continue
        data = sum(output for _, output, _ in members) / len(members) / (args.clock_rate / 2)
        if data > args.data_share:
            continue
        candidates.append((sum(p for _, _, p in members) * 1e3, stem, len(members), data))
    candidates.sort(reverse=True)
    total = sum(c[0] for c in candidates)
    registers = sum(c[2] for c in candidates)
    print(f"Groups of at least {args.minimum} registers on an ungated clock, outputs toggling on at most "
          f"{args.data_share:.0%} of edges: {len(candidates)} groups, {registers} registers, {total:.3f} mW in all")
    for milliwatts, stem, count, data in candidates:
        print(f"  {stem:60s} {count:4d} registers  {milliwatts:6.3f} mW  outputs toggle on {data:.2%} of edges")


if __name__ == "__main__":
    main()
