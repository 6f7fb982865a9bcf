# Timing model against flat timing, port by port

import argparse
import os
import re
import sys

LINE = re.compile(r"^port (\S+) (input|output) setup (none|-?\d+\.\d+) hold (none|-?\d+\.\d+)$")

GROUPS = [
    ("in_data", r"in_data\[\d+\]"),
    ("in_valid", r"in_valid"),
    ("out_data", r"out_data\[\d+\]"),
    ("out_valid", r"out_valid"),
    ("reg inputs", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("reg outputs", r"reg_(ack|rdata\[\d+\])"),
    ("scan", r"scan_(in|out)\[\d+\]|scan_en|test_mode"),
    ("resets", r"core_rst_n|reg_rst_n"),
]

# Case analysis holds these in both modes, so neither the block nor its model times them.
STATIC = {"scan_en", "test_mode"}

# Comparisons reported but not held to the bound. Where a mode's constraints bound a reset pin
# to its synchroniser with -ignore_clock_latency (the functional mode, and release 1.2's shift
# mode), a Liberty check still counts from the clock pin, so the model's arc carries the clock
# latency that the bound leaves out.
LATENCY_FREE = "a latency-free bound, which a Liberty check cannot hold"
RESET_BOUND = re.compile(r"^\s*set_max_delay\b.*-ignore_clock_latency.*-from \[get_ports [^\]]*(core_rst_n|reg_rst_n)")


def unjudged_checks(folder, modes):
    """The comparisons of each mode that its constraints put beyond a Liberty check."""
    unjudged = {}
    for mode in modes:
        path = os.path.join(folder, f"constraints_{mode}.sdc")
        if not os.path.isfile(path):
            continue
        with open(path) as file:
            if any(RESET_BOUND.match(line) for line in file):
                unjudged[(mode, "resets", "setup")] = LATENCY_FREE
    return unjudged


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_report(path, failures):
    """{port: (direction, {check: slack or None})} of one session's report."""
    if not os.path.isfile(path):
        failures.append(f"{path} is missing")
        return None
    ports = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        failures.append(f"{path} has no header")
        return None
    for number, line in enumerate(lines[1:], 2):
        match = LINE.match(line)
        if not match:
            failures.append(f"{path}:{number}: unparsed line: {line}")
            continue
        port, direction, setup, hold = match.groups()
        ports[port] = (direction, {"setup": None if setup == "none" else float(setup),
                                   "hold": None if hold == "none" else float(hold)})
    if not ports:
        failures.append(f"{path} lists no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of a timing model with flat timing.")
    parser.add_argument("folder", help="folder of the sessions' reports, flat_MODE_CORNER.txt and model_MODE_CORNER.txt")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--bound", type=float, help="largest difference allowed, in ps; without it the differences are only reported")
    parser.add_argument("--summary", required=True, help="file for the tables")
    parser.add_argument("--title", default="", help="what the sessions were timed with")
    args = parser.parse_args()

    failures = []
    unjudged = 0
    unjudged_by_mode = unjudged_checks(args.folder, args.modes.split())
    output = []
    timed_somewhere = set()
    all_ports = set()

    def say(text=""):
        print(text)
        output.append(text)

    say(f"Port slacks of the timing models against the flat netlist with its SPEF, {args.title}")
    say("Model minus flat, in ps: a positive difference is optimism of the model. "
        + (f"Bound {args.bound:g} ps." if args.bound is not None else "No bound."))
    for mode in args.modes.split():
        for corner in args.corners.split():
            case = f"{mode} mode at {corner}"
            flat = read_report(os.path.join(args.folder, f"flat_{mode}_{corner}.txt"), failures)
            model = read_report(os.path.join(args.folder, f"model_{mode}_{corner}.txt"), failures)
            if flat is None or model is None:
                continue
            if set(flat) != set(model):
                failures.append(f"{case}: ports differ, flat only {sorted(set(flat) - set(model))}, "
                                f"model only {sorted(set(model) - set(flat))}")
                continue
            all_ports |= set(flat)

            # Worst difference of each group and check
            worst = {}
            counts = {}
            for port, (direction, flat_slacks) in sorted(flat.items()):
                group = group_of(port)
                if group is None:
                    failures.append(f"{case}: {port} is in no port group")
                    continue
                counts[group] = counts.get(group, 0) + 1
                model_direction, model_slacks = model[port]
                if model_direction != direction:
                    failures.append(f"{case}: {port} is an {direction} of the block and an {model_direction} of the model")
                    continue
                for check in ("setup", "hold"):
                    flat_slack, model_slack = flat_slacks[check], model_slacks[check]
                    if flat_slack is None and model_slack is None:
                        continue
                    timed_somewhere.add(port)
                    if model_slack is None:
                        failures.append(f"{case}: {port} has a {check} path in the block and no arc in the model")
                        continue
                    if flat_slack is None:
                        failures.append(f"{case}: {port} has a {check} arc in the model and no path in the block")
                        continue
                    difference = model_slack - flat_slack
                    key = (group, check)
                    if key not in worst or abs(difference) > abs(worst[key][0]):
                        worst[key] = (difference, port, flat_slack, model_slack)

            # Print the group table
            say()
            say(f"{case}")
            say(f"  {'group':<12} {'ports':>5}  {'setup':>8}  {'at':<14} {'hold':>8}  {'at':<14}")
            for group, _ in GROUPS:
                if group not in counts:
                    failures.append(f"{case}: no port of group {group}")
                    continue
                cells = []
                for check in ("setup", "hold"):
                    if (group, check) in worst:
                        difference, port, _, _ = worst[(group, check)]
                        cells += [f"{difference:+8.2f}", port]
                    else:
                        cells += [f"{'untimed':>8}", ""]
                say(f"  {group:<12} {counts[group]:>5}  {cells[0]}  {cells[1]:<14} {cells[2]}  {cells[3]:<14}")

            # Hold each difference to the bound
            for (group, check), (difference, port, flat_slack, model_slack) in sorted(worst.items()):
                reason = unjudged_by_mode.get((mode, group, check))
                if args.bound is None:
                    continue
                if reason:
                    say(f"  not judged: {group} {check}, {reason}")
                    unjudged += 1
                    continue
                if abs(difference) > args.bound:
                    failures.append(f"{case}: {port} {check} slack {model_slack:.2f} ps in the model against "
                                    f"{flat_slack:.2f} ps flat, {difference:+.2f} ps, over {args.bound:g} ps")

    # Every port is timed in some mode, unless case analysis holds it
    for port in sorted(all_ports - timed_somewhere - STATIC):
        failures.append(f"{port} has no arc and no path in any mode")
    untimed = sorted(all_ports & STATIC - timed_somewhere)
    if untimed:
        say()
        say(f"Held by case analysis in every mode, so untimed: {', '.join(untimed)}")

    say()
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} differences or faults between the timing models and flat timing")
    elif args.bound is None:
        say("Reported: every port has its arcs in the models; the differences are not judged")
    else:
        say(f"PASS: every judged difference within {args.bound:g} ps of flat timing, {unjudged} not judged as listed")
    with open(args.summary, "w") as file:
        file.write("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
