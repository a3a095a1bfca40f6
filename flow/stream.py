# ============================================================================
# stream.py
# GDS from the final DEF and the cell layouts
# ============================================================================

# klayout -zz -r flow/stream.py -rd tech_file=LYT -rd lefs="LEF ..." -rd def_file=DEF
#   -rd gds_files="GDS ..." -rd top=NAME -rd empty=REGEX -rd out=GDS

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# LEF paths are given whole, because a technology file's own paths count from
# the DEF's folder and a missing LEF only costs the signal vias a warning
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# ============================================================================
# Cell layouts in place of the LEF abstracts
# ============================================================================

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# Pins are checked by name, so every LEF pin of the top must have its label
labels = 0
for layer_index in result.layer_indexes():
    labels += sum(1 for shape in result.cell(top).shapes(layer_index).each() if shape.is_text())
print(f"cells {result.cells()}, top labels {labels}")
if labels == 0:
    print("error: the top has no pin labels")
    errors += 1

if errors:
    sys.exit(1)
result.write(out)
print(f"wrote {out}")
