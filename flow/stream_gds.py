"""GDS merge of a routed level"""

import os
import re
import sys

import pya

design = globals()["design"]
def_path = globals()["def"]
out_path = globals()["out"]

# Read the DEF through the platform's technology and layer map, with every LEF
# by its full path, since the technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
print(f"stage gds read {def_path}, {layout.cells()} cells")

# Empty every cell that the DEF placed, so that the cell layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the layouts of the kit's cells and of hardened levels. A hardened
# level's file holds the kit's cells too, so a cell read again replaces the
# one read before rather than adding its shapes a second time.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_CELLS"].split():
    print(f"stage gds merges {path}")
    layout.read(path, merge_options)

# Copy the top with what it instantiates to a layout of its own
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Fail on cells without a layout, but for those allowed to be empty
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "") or "(?!)")
errors = 0
empty = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            empty += 1
            print(f"stage gds leaves {cell.name} empty, as allowed")
        else:
            errors += 1
            print(f"error: cell {cell.name} has no layout")
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors += 1
        print(f"error: cell {cell.name} is placed nowhere")

merged.write(out_path)
print(f"figure gds_cells {merged.cells()}")
print(f"figure gds_empty_cells {empty}")
print(f"stage gds wrote {out_path}")
sys.exit(1 if errors else 0)
