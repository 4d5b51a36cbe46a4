# cells of a streamed GDS that hold a bank: exactly one definition, placed four times in the top
# KLayout arguments (-rd): gds, top
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds bank cells: no cell {top} in {gds}")

banks = [cell for cell in layout.each_cell() if cell.name.startswith("eca_bank")]
for cell in banks:
    placements = sum(1 for instance in top_cell.each_inst() if instance.cell_index == cell.cell_index())
    print(f"gds cell {cell.name}: {placements} placements in {top}")

placed = sum(1 for instance in top_cell.each_inst() if instance.cell.name.startswith("eca_bank"))
if len(banks) == 1 and placed == 4:
    print(f"gds bank cells: pass, one cell {banks[0].name} placed 4 times")
    sys.exit(0)
print(f"gds bank cells: FAIL, {len(banks)} bank cells placed {placed} times, expected one cell placed 4 times")
sys.exit(1)
