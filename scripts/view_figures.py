#!/usr/bin/env python3
# Integration figures from the hand-off views

import argparse
import os
import re
import sys

INPUT_GROUPS = [
    ("in_data", r"in_data\[\d+\]", "func"),
    ("in_valid", r"in_valid", "func"),
    ("reg inputs", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])", "func"),
    ("scan_in", r"scan_in\[\d+\]", "shift"),
    ("resets", r"core_rst_n|reg_rst_n", "func"),
]

OUTPUT_GROUPS = [
    ("out_data", r"out_data\[\d+\]", "func"),
    ("out_valid", r"out_valid", "func"),
    ("reg outputs", r"reg_(ack|rdata\[\d+\])", "func"),
    ("scan_out", r"scan_out\[\d+\]", "shift"),
]

CLOCKS = ["core_clk", "reg_clk"]
CORNERS = ["SS", "FF"]
EDGES = ["west", "south", "north", "east"]

# The functional models carry no hold check on the resets, because the functional
# constraints cut hold from both (each has its own synchroniser).
NO_HOLD = {("func", "resets")}

PORT_ARCS = {"setup_rising", "hold_rising", "rising_edge"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

TOKEN = re.compile(r'"[^"]*"|[(){};:,]|[^\s(){};:,"\\]+')
GAP = re.compile(r'[\s\\]*')


class FigureError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Parse the Liberty models

def tokenize(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    position = 0
    line = 1
    while True:
        gap = GAP.match(text, position)
        line += text.count("\n", position, gap.end())
        position = gap.end()
        if position >= len(text):
            return tokens
        match = TOKEN.match(text, position)
        if not match:
            raise FigureError(f"{path}:{line}: unreadable text: {text[position:position + 40]!r}")
        tokens.append((match.group(0), line))
        line += match.group(0).count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_body(path, tokens, index, group):
    while index < len(tokens):
        word, line = tokens[index]
        if word == "}":
            return index + 1
        if not re.fullmatch(r"[A-Za-z_][\w.]*", word) or index + 1 >= len(tokens):
            raise FigureError(f"{path}:{line}: unexpected {word!r}")
        mark = tokens[index + 1][0]

        # Read a simple attribute
        if mark == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in (";", "}"):
                end += 1
            if end == index + 2 or end >= len(tokens):
                raise FigureError(f"{path}:{line}: attribute {word} has no value")
            group.attributes[word] = unquote(" ".join(token for token, _ in tokens[index + 2:end]))
            index = end + 1 if tokens[end][0] == ";" else end
            continue

        if mark != "(":
            raise FigureError(f"{path}:{line}: unexpected {mark!r} after {word}")

        # Read the arguments of a group or complex attribute
        arguments = []
        end = index + 2
        while end < len(tokens) and tokens[end][0] != ")":
            if tokens[end][0] != ",":
                arguments.append(unquote(tokens[end][0]))
            end += 1
        if end + 1 >= len(tokens):
            raise FigureError(f"{path}:{line}: {word} is not closed")
        end += 1

        if tokens[end][0] == "{":
            child = Group(word, arguments, line)
            index = parse_body(path, tokens, end + 1, child)
            group.groups.append(child)
        else:
            group.complex[word] = arguments
            index = end + 1 if tokens[end][0] == ";" else end
    if group.kind != "file":
        raise FigureError(f"{path}:{group.line}: {group.kind} group is not closed")
    return index


def read_liberty(path):
    print(f"reading {os.path.basename(path)}", file=sys.stderr)
    with open(path) as file:
        tokens = tokenize(path, file.read())
    top = Group("file", [], 1)
    parse_body(path, tokens, 0, top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise FigureError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def unit_scale(path, text, units):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(\w+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise FigureError(f"{path}: unknown unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def library_units(path, library):
    if "time_unit" not in library.attributes:
        raise FigureError(f"{path}: no time_unit")
    if "capacitive_load_unit" not in library.complex:
        raise FigureError(f"{path}: no capacitive_load_unit")
    time = unit_scale(path, library.attributes["time_unit"], {"ps": 1.0, "ns": 1000.0})
    load = " ".join(library.complex["capacitive_load_unit"])
    capacitance = unit_scale(path, load, {"ff": 1.0, "pf": 1000.0})
    return time, capacitance


def table_values(path, table):
    if "values" not in table.complex:
        raise FigureError(f"{path}:{table.line}: {table.kind} has no values")
    try:
        rows = [[float(value) for value in row.split(",")] for row in table.complex["values"]]
    except ValueError:
        raise FigureError(f"{path}:{table.line}: unparsed values in {table.kind}")
    if not rows or not rows[0]:
        raise FigureError(f"{path}:{table.line}: empty {table.kind}")
    return rows


def first_point(path, library, table, units):
    """Variable and first index of each axis of a table, in ps or fF."""
    template = table.name()
    if template == "scalar":
        return []
    templates = [group for group in library.find("lu_table_template") if group.name() == template]
    if len(templates) != 1:
        raise FigureError(f"{path}:{table.line}: template {template} not found")
    point = []
    for axis in ("1", "2", "3"):
        variable = templates[0].attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.complex.get(f"index_{axis}") or templates[0].complex.get(f"index_{axis}")
        try:
            value = float(index[0].split(",")[0])
        except (TypeError, ValueError, IndexError):
            raise FigureError(f"{path}:{table.line}: unparsed index_{axis} of {template}")
        time, capacitance = units
        if "capacitance" in variable:
            point.append((variable, value * capacitance, "fF"))
        else:
            point.append((variable, value * time, "ps"))
    return point


class Model:
    def __init__(self, folder, file_name, design):
        self.file_name = file_name
        self.path = os.path.join(folder, file_name)
        self.library = read_liberty(self.path)
        self.units = library_units(self.path, self.library)
        cells = [cell for cell in self.library.find("cell") if cell.name() == design]
        if len(cells) != 1:
            raise FigureError(f"{self.path}: no cell {design}")
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.pins[pin.name()] = (pin, None)
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.name()] = (pin, bus)
        self.points = {}

    def direction(self, name):
        pin, bus = self.pins[name]
        direction = pin.attributes.get("direction") or (bus and bus.attributes.get("direction"))
        if not direction:
            raise FigureError(f"{self.path}:{pin.line}: {name} has no direction")
        return direction

    def arcs(self, name):
        return self.pins[name][0].find("timing")

    def first_value(self, arc, kind):
        """Value at a table's first point, in ps."""
        tables = arc.find(kind)
        if len(tables) != 1:
            raise FigureError(f"{self.path}:{arc.line}: {len(tables)} {kind} tables")
        for variable, value, unit in first_point(self.path, self.library, tables[0], self.units):
            self.points.setdefault((variable, unit), []).append(value)
        return table_values(self.path, tables[0])[0][0] * self.units[0]

    def capacitance(self, name):
        """Pin capacitance and the widest rise or fall range, in fF."""
        pin = self.pins[name][0]
        scale = self.units[1]
        try:
            nominal = float(pin.attributes["capacitance"]) * scale
            bounds = [float(value) * scale
                      for key in ("rise_capacitance_range", "fall_capacitance_range")
                      for value in pin.complex[key]]
        except (KeyError, ValueError):
            raise FigureError(f"{self.path}:{pin.line}: {name} has no readable capacitance")
        return nominal, min(bounds), max(bounds)

    def take_points(self):
        """First table points read since the last call, as text."""
        points = []
        for (variable, unit), values in sorted(self.points.items()):
            low, high = min(values), max(values)
            points.append(f"{variable} {low:g} {unit}" if low == high
                          else f"{variable} {low:g} to {high:g} {unit}")
        self.points = {}
        return ", ".join(points)


# Parse the LEF outline

def read_lef(path):
    print(f"reading {os.path.basename(path)}", file=sys.stderr)
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro:
                    raise FigureError(f"{path}:{number}: second MACRO {words[1]}")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise FigureError(f"{path}:{number}: unparsed SIZE")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
                if not match or layer is None:
                    raise FigureError(f"{path}:{number}: unparsed RECT")
                left, bottom, right, top = (float(value) for value in match.groups())
                pin["shapes"].append((layer, min(left, right), min(bottom, top),
                                      max(left, right), max(bottom, top)))
            elif words[0] in ("POLYGON", "VIA", "PATH"):
                raise FigureError(f"{path}:{number}: {words[0]} pin shapes are not read")
    if not macro or not size:
        raise FigureError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise FigureError(f"{path}: no pins")
    for pin in pins.values():
        if not pin["shapes"]:
            raise FigureError(f"{path}: pin {pin['name']} has no shapes")
    return macro, size, pins


def pin_edge(path, pin, size):
    width, height = size
    edges = set()
    for _, left, bottom, right, top in pin["shapes"]:
        if left <= 0:
            edges.add("west")
        if bottom <= 0:
            edges.add("south")
        if top >= height:
            edges.add("north")
        if right >= width:
            edges.add("east")
    if len(edges) != 1:
        raise FigureError(f"{path}: pin {pin['name']} touches edges {sorted(edges) or 'none'}")
    return edges.pop()


# Format the tables

def number(value):
    return f"{value:.2f}"


def span(low, high):
    return f"{low:g} .. {high:g}"


def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    if note:
        lines += [note, ""]
    return "\n".join(lines) + "\n"


# Report the outline

def outline_figures(path, size, pins):
    file_name = os.path.basename(path)
    width, height = size
    by_edge = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
        else:
            by_edge[pin_edge(path, pin, size)].append(pin)

    # Count the signal pins by edge
    rows = []
    for edge in EDGES:
        members = by_edge[edge]
        if not members:
            rows.append([edge, "0", "0", "0", "none", "none", "none", "none"])
            continue
        shapes = [shape for pin in members for shape in pin["shapes"]]
        along = (2, 4) if edge in ("west", "east") else (1, 3)
        low = min(shape[along[0]] for shape in shapes)
        high = max(shape[along[1]] for shape in shapes)
        sizes = sorted({f"{shape[3] - shape[1]:g} x {shape[4] - shape[2]:g}" for shape in shapes})
        outside = sorted(pin["name"] for pin in members
                         if any(left < 0 or bottom < 0 or right > width or top > height
                                for _, left, bottom, right, top in pin["shapes"]))
        rows.append([edge, str(len(members)),
                     str(sum(pin["direction"] == "INPUT" for pin in members)),
                     str(sum(pin["direction"] == "OUTPUT" for pin in members)),
                     ", ".join(sorted({shape[0] for shape in shapes})),
                     span(low, high), "; ".join(sizes), ", ".join(outside) or "none"])
    header = ["Edge", "Pins", "Inputs", "Outputs", "Layers", "Span (um)", "Pin shape (um)",
              "Past the outline"]
    edges = table(f"Signal pins by edge ({file_name}, SIZE {width:g} x {height:g} um)", header, rows,
                  "Spans run along the edge: y on the west and east edges, x on the south and "
                  "north edges.")

    # Describe the supply straps
    if not supplies:
        raise FigureError(f"{path}: no POWER or GROUND pins")
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(top - bottom > right - left for _, left, bottom, right, top in shapes)
            horizontal = all(right - left > top - bottom for _, left, bottom, right, top in shapes)
            if not (vertical or horizontal):
                raise FigureError(f"{path}: {pin['name']} on {layer} mixes vertical and horizontal shapes")
            across = (1, 3) if vertical else (2, 4)
            along = (2, 4) if vertical else (1, 3)
            widths = sorted({round(shape[across[1]] - shape[across[0]], 4) for shape in shapes})
            centres = sorted((shape[across[0]] + shape[across[1]]) / 2 for shape in shapes)
            pitches = sorted({round(second - first, 4) for first, second in zip(centres, centres[1:])})
            rows.append([pin["name"], pin["use"].lower(), layer, str(len(shapes)),
                         "vertical" if vertical else "horizontal",
                         ", ".join(f"{value:g}" for value in widths),
                         ", ".join(f"{value:g}" for value in pitches) or "single shape",
                         span(min(shape[across[0]] for shape in shapes),
                              max(shape[across[1]] for shape in shapes)),
                         span(min(shape[along[0]] for shape in shapes),
                              max(shape[along[1]] for shape in shapes))])
    header = ["Net", "Use", "Layer", "Shapes", "Runs", "Width (um)", "Pitch (um)",
              "Across (um)", "Along (um)"]
    return edges + table(f"Supply pins ({file_name})", header, rows)


# Report the clocks

def clock_figures(models):
    rows = []
    points = []
    for corner in CORNERS:
        model = models[("func", corner)]
        for clock in CLOCKS:
            if clock not in model.pins:
                raise FigureError(f"{model.path}: no pin {clock}")
            paths = {}
            for arc in model.arcs(clock):
                kind = arc.attributes.get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if kind in paths:
                        raise FigureError(f"{model.path}:{arc.line}: second {kind} on {clock}")
                    paths[kind] = arc
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in paths:
                    raise FigureError(f"{model.path}: {clock} has no {kind}")
            for edge, kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
                early = model.first_value(paths["min_clock_tree_path"], kind)
                late = model.first_value(paths["max_clock_tree_path"], kind)
                rows.append([clock, corner, edge, number(early), number(late),
                             number(late - early), model.file_name])
        points.append(f"{model.file_name}: {model.take_points()}")
    return table("Clock insertion delay carried by the models (ps)",
                 ["Clock", "Corner", "Edge", "Early", "Late", "Late - early", "Source"], rows,
                 "Values at each table's first point (" + "; ".join(points) + ").")


# Report the port timing

def group_ports(model, pattern):
    return sorted((name for name in model.pins if re.fullmatch(pattern, name)),
                  key=lambda name: [int(part) if part.isdigit() else part
                                    for part in re.split(r"(\d+)", name)])


def check_ungrouped(models):
    patterns = [pattern for _, pattern, _ in INPUT_GROUPS + OUTPUT_GROUPS]
    for model in models.values():
        for name in model.pins:
            kinds = {arc.attributes.get("timing_type") for arc in model.arcs(name)}
            if name in CLOCKS:
                if kinds - CLOCK_ARCS:
                    raise FigureError(f"{model.path}: clock {name} carries {sorted(kinds - CLOCK_ARCS)}")
            elif kinds and not any(re.fullmatch(pattern, name) for pattern in patterns):
                raise FigureError(f"{model.path}: {name} carries arcs but is in no port group")


def ports_of(model, group, pattern, direction):
    ports = group_ports(model, pattern)
    if not ports:
        raise FigureError(f"{model.path}: no ports in group {group}")
    for name in ports:
        if model.direction(name) != direction:
            raise FigureError(f"{model.path}: {name} is not an {direction}")
        kinds = {arc.attributes.get("timing_type") for arc in model.arcs(name)}
        if kinds - PORT_ARCS:
            raise FigureError(f"{model.path}: {name} carries {sorted(kinds - PORT_ARCS)}, not read here")
    return ports


def input_figures(models, corner):
    rows = []
    sources = {}
    for group, pattern, mode in INPUT_GROUPS:
        model = models[(mode, corner)]
        ports = ports_of(model, group, pattern, "input")
        worst = {"setup": None, "hold": None}
        clocks = set()
        for name in ports:
            for check in ("setup", "hold"):
                arcs = [arc for arc in model.arcs(name)
                        if arc.attributes.get("timing_type") == f"{check}_rising"]
                if not arcs and check == "hold" and (mode, group) in NO_HOLD:
                    continue
                if not arcs:
                    raise FigureError(f"{model.path}: {name} in group {group} has no {check}_rising arc")
                for arc in arcs:
                    clocks.add(arc.attributes.get("related_pin", "unnamed"))
                    for edge in ("rise", "fall"):
                        value = model.first_value(arc, f"{edge}_constraint")
                        if worst[check] is None or value > worst[check][0]:
                            worst[check] = (value, f"{name} {edge}")
        cells = []
        for check in ("setup", "hold"):
            if worst[check] is None:
                cells += ["not carried", "cut in the constraints"]
            else:
                cells += [number(worst[check][0]), worst[check][1]]
        rows.append([group, ", ".join(sorted(clocks)), str(len(ports))] + cells + [model.file_name])
        sources[model.file_name] = model
    points = "; ".join(f"{name}: {model.take_points()}" for name, model in sources.items())
    return table(f"Input requirements at {corner} (ps, worst port)",
                 ["Group", "Clock", "Ports", "Setup", "At", "Hold", "At", "Source"], rows,
                 f"Largest setup_rising and hold_rising constraint over the group's ports and "
                 f"both data edges, at each table's first point ({points}).")


def output_figures(models, corner):
    rows = []
    sources = {}
    for group, pattern, mode in OUTPUT_GROUPS:
        model = models[(mode, corner)]
        ports = ports_of(model, group, pattern, "output")
        late = []
        early = []
        clocks = set()
        for name in ports:
            arcs = [arc for arc in model.arcs(name) if arc.attributes.get("timing_type") == "rising_edge"]
            late_arcs = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
            early_arcs = [arc for arc in arcs if "sdf_cond" in arc.attributes]
            if not late_arcs or not early_arcs:
                raise FigureError(f"{model.path}: {name} in group {group} has {len(late_arcs)} late "
                                  f"and {len(early_arcs)} early rising_edge arcs, needs one of each")
            clocks.update(arc.attributes.get("related_pin", "unnamed") for arc in arcs)
            late_values = [(model.first_value(arc, kind), f"{name} {kind[5:]}")
                           for arc in late_arcs for kind in ("cell_rise", "cell_fall")]
            early_values = [(model.first_value(arc, kind), f"{name} {kind[5:]}")
                            for arc in early_arcs for kind in ("cell_rise", "cell_fall")]

            # Fail when an early time exceeds the late one, because only the sdf_cond marks
            # the early arcs.
            if min(early_values)[0] > min(late_values)[0]:
                raise FigureError(f"{model.path}: {name} early arc is later than its late arc")
            late += late_values
            early += early_values
        late = max(late)
        early = min(early)
        rows.append([group, ", ".join(sorted(clocks)), str(len(ports)),
                     number(late[0]), late[1], number(early[0]), early[1], model.file_name])
        sources[model.file_name] = model
    points = "; ".join(f"{name}: {model.take_points()}" for name, model in sources.items())
    return table(f"Clock-to-output times at {corner} (ps, extreme port)",
                 ["Group", "Clock", "Ports", "Late", "At", "Early", "At", "Source"], rows,
                 f"Largest late and smallest early rising_edge delay over the group's ports and "
                 f"both output edges, at each table's first point ({points}). Early arcs are the "
                 f"ones that carry an sdf_cond.")


def capacitance_figures(models):
    rows = []
    for corner in CORNERS:
        for group, pattern, mode in INPUT_GROUPS:
            model = models[(mode, corner)]
            values = [model.capacitance(name) for name in ports_of(model, group, pattern, "input")]
            rows.append([group, corner, str(len(values)),
                         span(min(value[0] for value in values), max(value[0] for value in values)),
                         span(min(value[1] for value in values), max(value[2] for value in values)),
                         model.file_name])
    return table("Input pin capacitance (fF)",
                 ["Group", "Corner", "Ports", "capacitance", "Rise and fall ranges", "Source"], rows)


def main():
    parser = argparse.ArgumentParser(description="Print the integration figures of a hand-off folder.")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--design", default="adccal")
    arguments = parser.parse_args()

    # Check every file first
    lef_name = f"{arguments.design}.lef"
    model_names = {(mode, corner): f"{arguments.design}{'_shift' if mode == 'shift' else ''}_{corner}.lib"
                   for mode in ("func", "shift") for corner in CORNERS}
    missing = [name for name in [lef_name] + list(model_names.values())
               if not os.path.isfile(os.path.join(arguments.folder, name))]
    if missing:
        raise FigureError(f"{arguments.folder} lacks {', '.join(missing)}")

    # Read the outline
    lef_path = os.path.join(arguments.folder, lef_name)
    macro, size, pins = read_lef(lef_path)
    if macro != arguments.design:
        raise FigureError(f"{lef_path}: MACRO {macro}, expected {arguments.design}")

    # Read the models
    models = {key: Model(arguments.folder, name, arguments.design) for key, name in model_names.items()}
    check_ungrouped(models)

    # Print only once every figure is read
    print("collecting the figures", file=sys.stderr)
    figures = [outline_figures(lef_path, size, pins), clock_figures(models)]
    for corner in CORNERS:
        figures += [input_figures(models, corner), output_figures(models, corner)]
    figures.append(capacitance_figures(models))
    print("".join(figures), end="")


if __name__ == "__main__":
    try:
        main()
    except (FigureError, OSError) as error:
        print(f"view_figures: error: {error}", file=sys.stderr)
        sys.exit(1)
