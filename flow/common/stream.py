# GDS of a routed layout: the DEF read through the platform's layer map, cells taken from their own GDS.
# KLayout arguments (-rd): tech, lefs, def_file, gds, top, out and optionally empty (cells that may have no layout).
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths in full, or the vias are lost when the DEF lies outside the platform
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty) if "empty" in globals() and empty else None
errors = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed")
        errors += 1

result.write(out)
print(f"stream: wrote {out}")
sys.exit(1 if errors else 0)
