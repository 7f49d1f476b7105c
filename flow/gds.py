# GDS of a final DEF: the DEF's wiring and placement, with each cell's layout merged in from the
# kit's GDS and, at the top, from the hardened block's own GDS.
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
#     -rd empty="PATTERN ..." [-rd blocks="GDS ..."]
import fnmatch
import re
import sys

import pya

design_def = globals()["def"]
lefs = lefs.split()
cell_gds = gds.split()
block_gds = globals().get("blocks", "").split()
empty_allowed = empty.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Every cell the DEF placed starts empty, so that only the GDS views fill it; via cells keep the
# geometry that the reader made from the technology LEF.
placed = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True
    placed.append(cell.name)

# Kit cells first, then the blocks; a block's GDS brings its own copies of kit cells, which are
# skipped, since they are the same cells
for path in cell_gds:
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds:
    layout.read(path, block_options)

# A cell with no layout fails the merge, unless the kit ships none for it (the SRAM macros)
missing = []
for name in placed:
    cell = layout.cell(name)
    if cell.is_empty() or cell.ghost_cell:
        if any(fnmatch.fnmatch(name, pattern) for pattern in empty_allowed):
            print(f"gds: {name} has no layout in the kit and stays empty")
            continue
        missing.append(name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Block instances at their DEF place. The DEF reader leaves a block mirrored about x one block
# height off: it mirrors about the DEF location instead of about the block's outline. A block
# flipped in x (MY, R180) it places right in x. So each block instance whose outline, taken from the
# block's LEF size, does not start at a DEF location of that block is moved so that it starts at the
# location that the reader gave it; and every block's outline must then start at a DEF location of
# that block, one to one.
block_names = set()
for path in block_gds:
    block_layout = pya.Layout()
    block_layout.read(path)
    for cell in block_layout.top_cells():
        block_names.add(cell.name)
sizes = {}
for path in lefs:
    with open(path) as handle:
        text = handle.read()
    for name in block_names:
        match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
        if match:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
with open(design_def) as handle:
    def_text = handle.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)", def_text).group(1))
wanted = []
for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)", def_text):
    if match.group(1) in block_names:
        wanted.append((match.group(1), round(int(match.group(2)) / units, 3), round(int(match.group(3)) / units, 3)))


def outline_start(name, trans):
    width, height = sizes[name]
    outline = pya.DBox(0.0, 0.0, width, height).transformed(trans)
    return (name, round(outline.left, 3), round(outline.bottom, 3))


moved = 0
for inst in top.each_inst():
    name = inst.cell.name
    if name not in block_names:
        continue
    if name not in sizes:
        print(f"gds: no LEF size for block {name}")
        sys.exit(1)
    if outline_start(name, inst.dcplx_trans) in wanted:
        continue
    width, height = sizes[name]
    location = inst.dcplx_trans.disp
    turn = pya.DCplxTrans(1.0, inst.dcplx_trans.angle, inst.dcplx_trans.is_mirror(), 0.0, 0.0)
    outline = pya.DBox(0.0, 0.0, width, height).transformed(turn)
    inst.dcplx_trans = pya.DCplxTrans(pya.DVector(location.x - outline.left, location.y - outline.bottom)) * turn
    moved += 1
print(f"gds: {moved} block instances moved to their DEF outline")

found = []
for inst in top.each_inst():
    name = inst.cell.name
    if name in block_names:
        found.append(outline_start(name, inst.dcplx_trans))
if sorted(wanted) != sorted(found):
    print(f"gds: block outlines {sorted(found)} differ from the DEF's {sorted(wanted)}")
    sys.exit(1)

# Cells that no instance uses come from the libraries; only the design's tree is written
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

# No time stamps in the stream, so that the same layout gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out}, top cell {top.name}, {layout.cells()} cells")
