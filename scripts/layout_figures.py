# Cell sizes and layout readers

import glob
import os
import re

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")


def lef_files(flow_home, macros):
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 4 or missing:
        raise FileNotFoundError(f"LEF files missing under {lef_dir}: {missing or 'cell LEF'}")
    return files


def cell_sizes(files):
    """Width and height of every macro and site in the LEF files, in microns."""
    sizes = {}
    for path in files:
        master = None
        with open(path) as file:
            for line in file:
                match = re.match(r"^(MACRO|SITE)\s+(\S+)", line)
                if match:
                    master = match.group(2)
                    continue
                match = re.match(r"^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_section(text, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def def_components(path):
    """Instance name and master of every component in a DEF."""
    with open(path) as file:
        text = file.read()
    declared, body = def_section(text, "COMPONENTS")
    components = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ValueError(f"{path}: unparsed component: {statement.strip()[:100]}")
        components.append(match.groups())
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def def_core(path, sizes):
    """Core box from the rows of a DEF, in microns."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ValueError(f"{path}: no rows")
    left = min(int(x) for _, x, _, _, _, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for _, x, _, count, _, step, _ in rows)
    bottom = min(int(y) for _, _, y, _, _, _, _ in rows)
    top_row = max(int(y) for _, _, y, _, _, _, _ in rows)
    sites = {site for site, _, _, _, _, _, _ in rows}
    if len(sites) != 1 or next(iter(sites)) not in sizes:
        raise ValueError(f"{path}: rows of sites {sorted(sites)}, expected one known site")
    row_height = sizes[next(iter(sites))][1]
    return left / dbu, bottom / dbu, right / dbu, top_row / dbu + row_height, len(rows)


def netlist_instances(path):
    """Master and name of every cell instance in a flat Verilog netlist."""
    instances = []
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def flavour(master):
    match = STANDARD_CELL.match(master)
    return FLAVOURS[match.group(1)] if match else None
