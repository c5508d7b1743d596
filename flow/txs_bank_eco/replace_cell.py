# Top GDS with one block's cell taken from another GDS of that block
#
# Run as klayout -zz -rd top_gds=... -rd block_gds=... -rd cell=... -rd out_gds=... -r replace_cell.py.
# Every other cell, the top's own wiring and the other blocks stay as the
# top's GDS has them, so only the named block changes.

import pya

top = pya.Layout()
top.read(top_gds)
block = pya.Layout()
block.read(block_gds)

if block.top_cell().name != cell:
    raise SystemExit(f"{block_gds} holds {block.top_cell().name}, not {cell}")
if abs(top.dbu - block.dbu) > 1e-12:
    raise SystemExit(f"database units differ: {top.dbu} in {top_gds}, {block.dbu} in {block_gds}")
old = top.cell(cell)
if old is None or old.parent_cells() == 0:
    raise SystemExit(f"{top_gds} has no placed cell {cell}")

# Empty the old block, with the cells that only it used
old.prune_subcells()
old.clear()

# The library cells that both share are the same; the block's own cell is
# filled from its GDS
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
top.read(block_gds, options)

if len(top.top_cells()) != 1:
    raise SystemExit("the merged layout has more than one top cell")
new = top.cell(cell)
placed = sum(1 for parent in new.each_parent_inst())
print(f"{cell}: {new.child_cells()} child cells, placed {placed} times in {top.top_cell().name}")
top.write(out_gds)
