# GDS of a final DEF: the DEF's wiring and placement, with each cell's layout merged in from the
# kit's GDS and, at the top, from the hardened block's own GDS.
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
#     -rd empty="PATTERN ..." [-rd blocks="GDS ..."]
import fnmatch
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

# Cells that no instance uses come from the libraries; only the design's tree is written
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}, {layout.cells()} cells")
