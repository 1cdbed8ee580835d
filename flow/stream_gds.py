# GDS stream of the final layout

import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
lyt_file = os.environ["GDS_TECH"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the cells' layouts
cells = []
for path in gds_files:
    layout = db.Layout()
    layout.read(path)
    cells.append(layout)
    print(f"read {path}: {layout.cells()} cells")

# Read the DEF with the platform's layer map, taking every cell from the GDS files
tech = db.Technology()
tech.load(lyt_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layouts = cells
config.macro_resolution_mode = 2
config.read_lef_with_def = False
top = db.Layout()
top.read(def_file, options)
top_cell = top.top_cell()
print(f"read {def_file}: top cell {top_cell.name}")

# Every placed cell has a layout, apart from the macros that ship none
empty = []
for cell in top.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
missing = [name for name in empty if not allow_empty.search(name)]
for name in sorted(set(empty) - set(missing)):
    print(f"black box without a layout: {name}")
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Copy the pins to the drawing datatype, which the rule deck reads
copied = 0
for info in list(top.layer_infos()):
    if info.datatype != 251:
        continue
    source = top.layer(info)
    target = top.layer(info.layer, 0)
    shapes = top_cell.shapes(source)
    copied += shapes.size()
    top_cell.shapes(target).insert(shapes)
print(f"pin shapes copied to datatype 0: {copied}")

# Leave the time stamps out, so that the same layout streams to the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
top.write(out_file, save_options)
print(f"wrote {out_file}")
