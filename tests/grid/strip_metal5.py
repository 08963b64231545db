"""Writes a copy of a database with part of one supply net's Metal5 grid
taken away (openroad -python): the bad inputs of the grid layer check.

Usage: openroad -python -exit tests/grid/strip_metal5.py IN.odb OUT.odb NET WHAT
WHAT is "stripes" (every Metal5 shape of NET) or "vias" (every via of NET
that lands on or leaves Metal5).
"""

import sys

import odb

source, target, net_name, what = sys.argv[1:5]
if what not in ("stripes", "vias"):
    sys.exit(f"strip_metal5: unknown WHAT {what}")
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
removed = 0
for swire in block.findNet(net_name).getSWires():
    for box in list(swire.getWires()):
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            if what == "vias" and "Metal5" in layers:
                odb.dbSBox.destroy(box)
                removed += 1
        elif what == "stripes" and box.getTechLayer().getName() == "Metal5":
            odb.dbSBox.destroy(box)
            removed += 1
print(f"strip_metal5: {removed} {what} of {net_name} on Metal5 removed")
if removed == 0:
    sys.exit(1)
odb.write_db(database, target)
