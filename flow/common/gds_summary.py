# usage: gds_summary.py LAYOUT.gds [CELL COUNT]...
# Prints the top cell and its size. Each CELL must be placed COUNT times in the top cell and hold
# layout of its own, since the flow's merge leaves an empty cell where a GDS was not found.
import os
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_summary: {path} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()
line = f"{os.path.basename(path)}: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um"

# PLACED CELLS
failed = False
for name, wanted in zip(sys.argv[2::2], sys.argv[3::2]):
    cell = layout.cell(name)
    placed = 0
    if cell is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    empty = cell is None or cell.bbox().empty()
    line += f", {name} placed {placed} times" + (" but empty" if empty else "")
    failed = failed or empty or placed != int(wanted)

print(line)
if failed:
    sys.exit(f"gds_summary: FAIL {path} does not hold the cells asked for")
