# Streams a level's DEF to GDS with the kit's layer map, run by klayout -b -r with these -rd values:
# technology_file (the kit's .lyt), def_file, top, lefs, blocks (hardened blocks' GDS), cells (the kit's cell GDS),
# allow_empty (a pattern of cells that have no layout) and out.
import re
import sys

import pya

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
# The .lyt names its LEFs relative to the DEF's folder, so they are given here in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the LEFs are emptied and filled from the layouts below. Via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Hardened blocks first: their own vias are renamed where a name clashes. Then the kit's cells, which fill
# only the cells that no block has filled already.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in blocks.split():
    layout.read(path, block_options)
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, cell_options)

# Only the design's tree is kept
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top_cell.cell_index():
        layout.prune_cell(cell_index, -1)

# Every cell has a layout, unless its name says it has none
errors = 0
empty_allowed = re.compile(allow_empty)
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or not cell.is_empty():
        continue
    if empty_allowed.fullmatch(cell.name):
        print(f"{cell.name} has no layout and stays empty")
    else:
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

layout.write(out)
print(f"{out}: {sum(1 for _ in layout.each_cell())} cells")
