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

# Place each hardened block as the DEF places it. The DEF reader turns a
# block that is mirrored about the x axis about its own origin, which leaves
# it outside its place, so each block instance is moved until its layout's
# lower left corner stands at the DEF's location.
blocks = {}
for path in lefs.split():
    with open(path) as lef:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef.read(), re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and name in [c.name for c in layout.each_cell()]:
                blocks[name] = layout.cell(name)
placements = []
with open(def_file) as handle:
    units = None
    for line in handle:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and match.group(2) in blocks and not blocks[match.group(2)].is_empty():
            if units is None:
                fail(f"no UNITS line ahead of the components in {def_file}")
            placements.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
instances = [inst for inst in top_cell.each_inst() if inst.cell.name in blocks and not inst.cell.is_empty()]
if len(instances) != len(placements):
    fail(f"{len(instances)} block instances in the layout, {len(placements)} in the DEF's components")
for name, master, x, y in placements:
    corner = pya.DPoint(x, y)
    placed = [inst for inst in instances if inst.cell.name == master and inst.dbbox().p1 == corner]
    if placed:
        continue
    shifted = [inst for inst in instances if inst.cell.name == master and inst.dcplx_trans.disp == pya.DVector(x, y)]
    if len(shifted) != 1:
        fail(f"no layout instance of {master} for {name} at {x:.3f} {y:.3f}")
    inst = shifted[0]
    inst.transform(pya.DTrans(corner - inst.dbbox().p1))
    print(f"stream: moved {name} ({master}) to its place at {x:.3f} {y:.3f}", flush=True)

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
