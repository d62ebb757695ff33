import re
import sys

import pya

# INPUTS
# Given with -rd: design_def, out, tech (the platform's .lyt), lefs and cells (space-separated paths),
# top (the design's cell), and optionally allow_empty, a pattern of cells that may have no layout.
lefs = lefs.split()
cells = cells.split()
pattern = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology's LEF paths are relative to the DEF's folder, so the LEFs are named here in full.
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

# CELL LAYOUTS
# The LEF views of the cells are cleared and the kit's layouts are read into the same cells by name.
# Via cells from the DEF keep their shapes.
macros = set()
for path in lefs:
    with open(path) as lef:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = {layout.cell(index).name for index in design.each_child_cell()} & macros
library_names = set()
for path in cells:
    library = pya.Layout()
    library.read(path)
    library_names |= {cell.name for cell in library.each_cell()}
for name in used & library_names:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells:
    layout.read(path, merge)

# CHECKS
missing = sorted(name for name in used - library_names if not (pattern and pattern.fullmatch(name)))
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# ONE TOP CELL
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"stream_gds: {out} with {len(used & library_names)} cell layouts, database unit {layout.dbu} um")
