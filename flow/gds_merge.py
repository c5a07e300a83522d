# Stream a routed DEF to GDS with the cells' own layouts (klayout -zz -rd NAME=VALUE ... -r gds_merge.py).
#
# Variables: def_file, out_file, tech_file (the platform's .lyt, for its layer map), lef_files and
# gds_files (lists separated by spaces), allow_empty (a regular expression of cells that may have no
# layout). Cells stay instances of their own layouts, and a hardened block keeps its hierarchy.

import re
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's LEF paths count from the DEF's folder, so they are replaced by full paths here.
lefdef.lef_files = words("lef_files")
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells from their own layouts
# Each file is read into a layout of its own, and a name found in several files takes the first. A
# hardened block brings its own copies of the standard cells, which are matched to the design's by name,
# so that every cell name stays single.
sources = {}
libraries = []
for path in words("gds_files"):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

filled = set()


def fill(cell, source):
    cell.clear()
    cell.copy_shapes(source)
    for instance in source.each_inst():
        child = instance.cell
        target = layout.cell(child.name)
        if target is None:
            target = layout.create_cell(child.name)
        if child.name not in filled:
            fill(target, sources.get(child.name, child))
        array = instance.dcell_inst
        array.cell_index = target.cell_index()
        cell.insert(array)
    filled.add(cell.name)


replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name in filled or cell.name not in sources:
        continue
    fill(cell, sources[cell.name])
    replaced += 1

# Every LEF macro in the design must have come from a layout file, except those allowed to be empty.
macros = set()
for path in words("lef_files"):
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
allowed = re.compile(globals().get("allow_empty", "^$"))
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in macros and cell.name not in sources and not allowed.match(cell.name))
if missing:
    print("cells without a layout: " + " ".join(missing[:20]))
    sys.exit(1)

# placements of hardened blocks
# The DEF reader did not take the lane from the top's abstract and made a dummy macro of no extent, so a
# flipped lane (FS) landed below its row. Each block instance is therefore placed again from the DEF, with
# its LEF size giving the corner that the DEF names.
sizes = {}
for path in words("lef_files"):
    with open(path) as lef:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", lef.read(), re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.MULTILINE) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))

with open(def_file) as design:
    text = design.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}
placed = []
for cell_name, x, y, orientation in re.findall(
        r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.MULTILINE):
    if cell_name in sizes:
        placed.append((cell_name, float(x) / units, float(y) / units, orientation))

blocks = [instance for instance in top.each_inst() if instance.cell.name in sizes]
if len(blocks) != len(placed):
    print(f"{len(placed)} block placements in the DEF, {len(blocks)} block instances in the layout")
    sys.exit(1)
for cell_name, x, y, orientation in placed:
    width, height = sizes[cell_name]
    rotation, mirror = orientations[orientation]
    turn = pya.DCplxTrans(1.0, 90.0 * rotation, mirror, 0.0, 0.0)
    outline = turn * pya.DBox(0.0, 0.0, width, height)
    wanted = pya.DCplxTrans(x - outline.left, y - outline.bottom) * turn
    matches = [instance for instance in blocks if instance.cell.name == cell_name and (
        abs(instance.dcplx_trans.disp.x - x) < 1e-3 and abs(instance.dcplx_trans.disp.y - y) < 1e-3
        or (instance.dcplx_trans * pya.DBox(0.0, 0.0, width, height)).p1.distance(pya.DPoint(x, y)) < 1e-3)]
    if len(matches) != 1:
        print(f"{cell_name} at {x} {y}: {len(matches)} instances match")
        sys.exit(1)
    matches[0].dcplx_trans = wanted
    blocks.remove(matches[0])

layout.write(out_file)
print(f"{out_file}: {replaced} cells from their layouts, {len(placed)} blocks placed, top cell {top.name}")
