import os
import re
import sys

import pya

# INPUTS
# Given with -rd: design_def, out, top, tech (the platform's .lyt), lefs and cells (space-separated
# paths, cells being the kit's cell layouts), block and block_cell (the tile's GDS and its cell), and
# empty, a pattern of macros that stay without layout.
lefs = lefs.split()
cells = cells.split()
empty_pattern = re.compile(empty)


def same_shapes(first, second):
    for index in first.layout().layer_indexes():
        info = first.layout().get_info(index)
        other = second.layout().find_layer(info)
        mine = pya.Region(first.begin_shapes_rec(index))
        theirs = pya.Region(second.begin_shapes_rec(other)) if other is not None else pya.Region()
        if not (mine ^ theirs).is_empty():
            return False
    return True


# DEF
# The technology's LEF paths count from the DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream_gds: {top} is not in {design_def}")
macros = set()
for path in lefs:
    with open(path) as lef:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = {layout.cell(index).name for index in design.each_child_cell()} & macros

# STANDARD CELLS
# The LEF views are cleared and the kit's layouts read into the same cells by name.
kit_names = set()
for path in cells:
    library = pya.Layout()
    library.read(path)
    kit_names |= {cell.name for cell in library.each_cell()}
for name in used & kit_names:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells:
    layout.read(path, merge)

# TILE
# The tile's own layout replaces its LEF view. Its standard cells are already here, so only their
# names come along. A via cell of the same name must draw the same shapes here and in the tile, or
# it is renamed.
tile = pya.Layout()
tile.read(block)
if not tile.has_cell(block_cell) or block_cell not in used:
    sys.exit(f"stream_gds: {block_cell} is missing from {block} or from the design")
renamed = 0
for cell in list(tile.each_cell()):
    if cell.name == block_cell:
        continue
    if cell.name in kit_names:
        cell.clear()
    elif layout.has_cell(cell.name):
        if same_shapes(cell, layout.cell(cell.name)):
            cell.clear()
        else:
            cell.name = f"{block_cell}_{cell.name}"
            renamed += 1
staged = out + ".tile.gds"
tile.write(staged)
layout.cell(block_cell).clear()
layout.read(staged, merge)
os.remove(staged)

# MACROS WITHOUT LAYOUT
# The SRAMs stay empty cells, which the sign-off decks take as black boxes with their LEF pins.
others = used - kit_names - {block_cell}
for name in others:
    if empty_pattern.fullmatch(name):
        layout.cell(name).clear()
missing = sorted(name for name in others if not empty_pattern.fullmatch(name))
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# ONE TOP CELL
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"stream_gds: {out}, {block_cell} from {block} ({renamed} of its cells renamed), database unit {layout.dbu} um")
