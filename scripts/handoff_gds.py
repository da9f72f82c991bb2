# Banks merged into the top's GDS: klayout -zz -r scripts/handoff_gds.py -rd gds=FILE
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
bank = layout.cell("l15_bank")
problems = []
if top is None or top.name != "l15_top":
    problems.append(f"top cell is {top.name if top else 'missing'}, not l15_top")
if bank is None:
    print(f"FAIL handoff_gds: no cell l15_bank in {gds}")
    sys.exit(1)

# Wires of the bank itself, and the cells placed in it with their shapes
own = sum(bank.shapes(layer).size() for layer in layout.layer_indexes())
cells = sum(1 for instance in bank.each_inst())
below = 0
for layer in layout.layer_indexes():
    iterator = bank.begin_shapes_rec(layer)
    while not iterator.at_end():
        below += 1
        iterator.next()
below -= own
placed = sum(1 for instance in top.each_inst() if instance.cell_index == bank.cell_index()) if top else 0

if own == 0:
    problems.append("l15_bank has no shapes of its own, so its GDS was not merged")
if below == 0:
    problems.append("the cells inside l15_bank have no shapes")
if placed != 8:
    problems.append(f"{placed} l15_bank instances in the top cell, not 8")

detail = f"l15_bank has {own} shapes of its own and {cells} cells with {below} shapes, placed {placed} times in {gds}"
if problems:
    print(f"FAIL handoff_gds: {'; '.join(problems)} ({detail})")
    sys.exit(1)
print(f"PASS handoff_gds: {detail}")
