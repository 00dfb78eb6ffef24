# GDS stream of a routed level
#
# KLayout runs it (klayout -zz -r flow/stream_gds.py) with these variables
# given by -rd: def_file, top, out, tech (the platform's .lyt), lefs and gds
# (lists split by spaces) and empty (cell names, as regular expressions,
# that ship without a layout and stay empty).

import re
import sys

import pya


def fail(text):
    print(f"stream: error: {text}", flush=True)
    sys.exit(1)


# Read the DEF with the platform's layer map, and name every LEF by its full
# path, since the technology file's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")
print(f"stream: read {def_file}, {layout.cells()} cells", flush=True)

# Empty each cell that the DEF made from a LEF abstract, and fill it from the
# cell libraries' layouts, so that cells stay instances of their own layout.
# Via cells keep what the DEF gave them.
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
# A later file replaces a cell of the same name, so that a block's layout and
# the cell libraries may hold the same cells without doubling their shapes
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, merge)
    print(f"stream: merged {path}", flush=True)

# Copy the design's tree alone into the stream, and refuse a cell with no
# layout unless it is one of the memories, which ship none
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)
allowed = [re.compile(pattern) for pattern in empty.split()]
missing = [cell.name for cell in stream.each_cell() if cell.is_empty() and not any(p.fullmatch(cell.name) for p in allowed)]
if missing:
    fail(f"{len(missing)} cells have no layout, such as {missing[:5]}")
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"stream: {cell.name} stays empty", flush=True)
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside the design's tree: {orphans[:5]}")

# Leave the time stamps out, so that the same layout streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(out, save)
print(f"stream: wrote {out}, {stream.cells()} cells", flush=True)
