#!/usr/bin/env python3
"""Largest operators of the RTL, by source file and line, from the elaborated design.

Usage: rtl_operators.py DESIGN_JSON [--top N]

Elaborates the design with Yosys (read_slang, proc) and lists multipliers, adders,
subtractors, comparisons and shifters with their operand and result widths. Repeated
instances of a module give one row with a count.
"""
import argparse
import collections
import json
import os
import subprocess
import sys
import tempfile

KINDS = {
    "$mul": "multiplier", "$add": "adder", "$sub": "subtractor", "$neg": "negation",
    "$sshr": "shifter", "$shr": "shifter", "$shl": "shifter", "$sshl": "shifter",
    "$shiftx": "selector", "$lt": "comparison", "$gt": "comparison", "$le": "comparison",
    "$ge": "comparison",
}

CLOCK_GATE_STUB = """module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


def width(parameters, name):
    value = parameters.get(name)
    return int(value, 2) if value is not None else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = list(design["files"]) + sorted(
        os.path.join("rtl/models", name) for name in os.listdir("rtl/models") if name.endswith(".v"))
    includes = " ".join(f"-I {path}" for path in design.get("inc", []))
    with tempfile.TemporaryDirectory() as folder:
        # The clock gate wraps a library cell, which only needs its ports here
        stub = os.path.join(folder, "clock_gate_cell.v")
        with open(stub, "w") as handle:
            handle.write(CLOCK_GATE_STUB)
        netlist = os.path.join(folder, "design.json")
        script = (f"read_slang {includes} {' '.join(files)} {stub} --top {design['top']}; "
                  f"proc; opt_expr; wreduce; opt_clean; write_json {netlist}")
        print("Elaborating the RTL", file=sys.stderr)
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist):
            sys.exit("rtl_operators: elaboration failed\n" + result.stdout[-2000:] + result.stderr[-2000:])
        elaborated = json.load(open(netlist))

    rows = collections.Counter()
    for module in elaborated["modules"].values():
        for cell in module["cells"].values():
            kind = KINDS.get(cell["type"])
            if not kind:
                continue
            parameters = cell["parameters"]
            constant = [all(bit in ("0", "1") for bit in cell["connections"].get(port, []))
                        for port in ("A", "B")]
            if kind == "multiplier" and any(constant):
                kind = "constant multiplier"
            # Index arithmetic of part-selects is not datapath
            if kind.endswith("multiplier") and width(parameters, "Y_WIDTH") <= 10:
                continue
            source = cell["attributes"].get("src", "?").split("|")[0]
            location = source.rsplit(".", 1)[0] if source.count(".") > 1 else source
            location = location.split("-")[0]
            operands = (width(parameters, "A_WIDTH"), width(parameters, "B_WIDTH"))
            result_width = width(parameters, "Y_WIDTH")
            rows[(location, kind, operands, result_width)] += 1
    if not rows:
        sys.exit("rtl_operators: no operators found")

    def size(row):
        (location, kind, operands, result_width), count = row
        weight = operands[0] * operands[1] if kind.endswith("multiplier") else max(operands + (result_width,))
        return -weight * count

    print("source,operator,operand_widths,result_width,count")
    for (location, kind, operands, result_width), count in sorted(rows.items(), key=size)[:args.top]:
        print(f"{location},{kind},{operands[0]}x{operands[1]},{result_width},{count}")


if __name__ == "__main__":
    main()
