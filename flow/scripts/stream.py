# GDS of a level: the final DEF with the GDS of its cells and blocks merged in.
# klayout -zz -rd def_file=DEF -rd top=NAME -rd tech=LYT -rd lefs="..." -rd gds="..."
#   -rd empty=REGEX -rd out=GDS -r flow/scripts/stream.py
import re
import sys

import pya

# LEF paths in the kit's technology file count from the DEF's folder, so they
# are given here in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells come from their own GDS; the vias that the DEF made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty)
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

merged.write(out)
print(f"{out}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
