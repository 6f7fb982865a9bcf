# Floorplan picture

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--regions", nargs="+", type=float, required=True, metavar="WIDTH")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cell and macro sizes
sizes = {}
for lef in args.lef:
    master = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# Read the layout
print(f"Reading {args.def_file}")
with open(args.def_file) as file:
    text = file.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    return text[start:end] if start >= 0 and end >= 0 else ""


rows = [(int(x), int(y), int(x) + int(count) * int(step))
        for x, y, count, step in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text)]
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 270)

# Unit of a register, by its name, and the colour of each unit
groups = [
    ("register port", ("u_port", "u_reg_reset"), 0xff4040),
    ("register file and sequencer", ("u_regs", "u_seq", "u_core_reset", "u_cg_"), 0xffd040),
    ("lanes", ("u_pipe", "u_front", "u_window", "u_diff", "u_tcorr", "u_spur", "u_wave"), 0x40a0ff),
    ("timing estimator", ("u_timing",), 0xff9020),
    ("snapshots, correlator and level estimator", ("u_snap", "u_corr", "u_level"), 0xd060ff),
    ("table and synthesizer", ("u_table", "u_synth"), 0x40e0c0),
]

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("adccal")
layer_die = layout.layer(1, 0)
layer_logic = layout.layer(2, 0)
layer_macro = layout.layer(3, 0)
layer_region = layout.layer(4, 0)
layer_fence = layout.layer(5, 0)
layer_pin = layout.layer(6, 0)
layer_unit = [layout.layer(10 + index, 0) for index in range(len(groups))]

top.shapes(layer_die).insert(db.Box(*die))

# Draw the cells: registers in their unit's colour, other logic grey
counts = [0] * len(groups)
logic = 0
for name, master, x, y in re.findall(r"\n\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section("COMPONENTS")):
    if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    width, height = sizes[master]
    box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if master.startswith("fakeram"):
        top.shapes(layer_macro).insert(box)
        continue
    name = name.replace("\\", "")
    unit = name.split(".")[0]
    for index, (_, prefixes, _) in enumerate(groups):
        if "." in name and unit.startswith(prefixes):
            top.shapes(layer_unit[index]).insert(box)
            counts[index] += 1
            break
    else:
        top.shapes(layer_logic).insert(box)
        logic += 1

# Outline the regions of the plan and the fences written into the layout
plan_width = sum(args.regions)
edges = [core[0]]
for width in args.regions:
    edges.append(edges[-1] + round(width / plan_width * (core[2] - core[0])))
edges[-1] = core[2]
for left, right in zip(edges, edges[1:]):
    top.shapes(layer_region).insert(db.Path([db.Point(left, core[1]), db.Point(right, core[1]),
                                             db.Point(right, core[3]), db.Point(left, core[3]),
                                             db.Point(left, core[1])], 300))
for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS")):
    top.shapes(layer_fence).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# Mark the pins outside the die, so that each row shows apart from the cells
pins = 0
half = 150
reach = 3000
for statement in section("PINS").split(";"):
    match = re.search(r"- (\S+) \+ NET", statement)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not match or not place or match.group(1) in ("VDD", "VSS"):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    if x <= die[0] + dbu:
        box = db.Box(die[0] - reach, y - half, die[0], y + half)
    elif x >= die[2] - dbu:
        box = db.Box(die[2], y - half, die[2] + reach, y + half)
    elif y <= die[1] + dbu:
        box = db.Box(x - half, die[1] - reach, x + half, die[1])
    else:
        box = db.Box(x - half, die[3], x + half, die[3] + reach)
    top.shapes(layer_pin).insert(box)
    pins += 1

print(f"Drew {sum(counts)} registers in {len(groups)} units, {logic} other cells and {pins} pins")
for (title, _, _), count in zip(groups, counts):
    print(f"  {title}: {count} registers")

# Colours: macros and fences outlined, regions as frames, pins white
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)


def show(layer, colour, frame, fill=True, width=1, dither=0):
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
show(layer_die, 0x000000, 0x808080, fill=False)
show(layer_logic, 0x606060, 0x606060)
for index, (_, _, colour) in enumerate(groups):
    show(layer_unit[index], colour, colour)
show(layer_macro, 0x2a5a2a, 0xc0ff80, width=2)
show(layer_fence, 0xff4040, 0xff4040, fill=False, width=2)
show(layer_region, 0xffffff, 0xffffff)
show(layer_pin, 0xffffff, 0xffffff)

view.max_hier()
margin = 4
view.zoom_box(db.DBox(die[0] / dbu - margin, die[1] / dbu - margin, die[2] / dbu + margin, die[3] / dbu + margin))
height = round(args.width * (die[3] - die[1] + 2 * margin * dbu) / (die[2] - die[0] + 2 * margin * dbu))
view.save_image(args.out, args.width, height)
print(f"Wrote {args.out} ({args.width} x {height})")
