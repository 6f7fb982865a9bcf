# Stream merge of the final layout

import re
import sys

import pya

# Read the DEF with the technology's layer map and the LEFs by absolute path, so that
# vias and pins do not depend on the folder that the DEF lies in.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = cell_lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Empty the cells that the LEF gave, keeping the vias, then read the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
    print(f"Read cell layouts from {path}")

# Keep the top cell and what it places
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Every placed cell needs a layout, unless it matches the allowed pattern
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"Cell {cell.name} has no layout and stays an empty box")
        else:
            missing.append(cell.name)
for name in missing:
    print(f"ERROR: cell {name} has no layout")
orphans = [cell.name for cell in merged.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
for name in orphans:
    print(f"ERROR: cell {name} is placed nowhere")

# Write zero header times, so that the same DEF always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(gds_file)
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"Wrote {gds_file}: {merged.cells()} cells, header times zero")
sys.exit(1 if missing or orphans else 0)
