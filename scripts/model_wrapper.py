# Wrapper around the block's timing model

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description="Write a top that holds the block as one instance of its Liberty cell.")
    parser.add_argument("netlist", help="the block's flat netlist")
    parser.add_argument("wrapper", help="Verilog file to write")
    parser.add_argument("--top", default="adccal")
    args = parser.parse_args()

    # Read the port declarations up to the first instance
    declarations = []
    with open(args.netlist) as file:
        in_module = False
        for line in file:
            if re.match(rf"^\s*module\s+{re.escape(args.top)}\b", line):
                in_module = True
                continue
            if not in_module:
                continue
            if re.match(r"^\s*(wire|assign|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(", line):
                break
            match = DECLARATION.match(line)
            if match:
                declarations.append(match.groups())
    if not in_module:
        sys.exit(f"FAIL: no module {args.top} in {args.netlist}")
    if not declarations:
        sys.exit(f"FAIL: no port declarations in module {args.top}")

    # Write the top with the same ports, each tied to the instance's pin of that name
    names = [name for _, _, _, name in declarations]
    lines = [f"// Top of one {args.top} instance, written by scripts/model_wrapper.py from {args.netlist}",
             f"module {args.top}_model ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.top} u_model (\n{connections}\n  );", "endmodule", ""]
    with open(args.wrapper, "w") as file:
        file.write("\n".join(lines))
    print(f"Wrapper: {len(names)} ports of {args.top} in {args.wrapper}")


if __name__ == "__main__":
    main()
