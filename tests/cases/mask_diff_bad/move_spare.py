# A copy of a bank's GDS with one spare cell of the compare region moved by
# one placement site, as a cell-moving change would leave it
#
# klayout -b -r move_spare.py -rd gds=IN.gds -rd out=OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
moved = None
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("AND2x2"):
        moved = inst
        break
if moved is None:
    print("move_spare: no AND2x2 instance in the top cell")
    sys.exit(2)
site = int(round(0.054 / layout.dbu))
moved.transform(db.Trans(site, 0))
layout.write(out)
print("moved one %s by %d database units" % (layout.cell(moved.cell_index).name, site))
