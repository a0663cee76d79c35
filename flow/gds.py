import os
import re
import sys

import klayout.db as db

out = os.environ["FLOW_DIR"]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]

# The LEF paths in the platform's .lyt count from the DEF's folder, and a DEF streamed from elsewhere
# silently loses its vias, so every LEF is given here with its full path.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(f"{out}/6_final.def", options)
top = layout.cell(design)

# cells from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The memories have no layout in the kit and stay empty cells, kept as instances.
errors = 0
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
for cell in final.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1

final.write(f"{out}/6_final.gds")
print(f"{out}/6_final.gds: {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
