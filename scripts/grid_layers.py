"""Checks the core grid's layers on a database (openroad -python).

The requirements fix the supply grid on Metal5 and TopMetal1, and the
architecture plan sets Metal5 stripes east-west over the cell rows and
TopMetal1 stripes north-south. signoff's grid check judges that each
supply net is in one piece; it does not judge the layers. This check reads
the database and fails unless:

* every point of every cell row (sampled every 10 um, more than 5 um from
  a macro) lies within one pitch (75.6 um) in y of a Metal5 stripe of each
  supply net that spans it in x, and within one pitch in x of a TopMetal1
  stripe of each net that spans it in y;
* every Metal5 stripe over the cells meets a via of its own net, so that
  it is joined to the grid.

Usage: openroad -python -exit scripts/grid_layers.py DATABASE.odb
It prints GRID LAYERS PASS or GRID LAYERS FAIL, and exits 1 on a failure
or on a database it cannot judge.
"""

import os
import sys

import odb

NETS = ("VDD", "VSS")
PITCH_UM = 75.6
STEP_UM = 10.0
MACRO_KEEPOUT_UM = 5.0
MIN_STRIPE_WIDTH_UM = 1.0
MIN_STRIPE_LENGTH_UM = 20.0


def fail(message):
    print(f"grid_layers: {message}")
    print("GRID LAYERS FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: openroad -python -exit scripts/grid_layers.py DATABASE.odb")
    if not os.path.isfile(sys.argv[1]):
        fail(f"no database {sys.argv[1]}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        fail(f"cannot read {sys.argv[1]}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{sys.argv[1]} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pitch = round(PITCH_UM * dbu)
    step = round(STEP_UM * dbu)
    keepout = round(MACRO_KEEPOUT_UM * dbu)
    min_width = round(MIN_STRIPE_WIDTH_UM * dbu)
    min_length = round(MIN_STRIPE_LENGTH_UM * dbu)

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() - keepout, box.yMin() - keepout,
                           box.xMax() + keepout, box.yMax() + keepout))

    def near_macro(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)

    # Stripes of each net, and the via outlines that touch Metal5.
    metal5 = {net: [] for net in NETS}
    topmetal1 = {net: [] for net in NETS}
    vias5 = {net: [] for net in NETS}
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            fail(f"no net {net_name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    if "Metal5" in layers:
                        vias5[net_name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                layer = box.getTechLayer().getName()
                width_x = box.xMax() - box.xMin()
                width_y = box.yMax() - box.yMin()
                if layer == "Metal5" and width_y >= min_width and width_x >= min_length:
                    metal5[net_name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if layer == "TopMetal1" and width_x >= min_width and width_y >= min_length:
                    topmetal1[net_name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    rows = list(block.getRows())
    if not rows:
        fail("no cell rows")

    samples = 0
    misses = {(net, layer): [] for net in NETS for layer in ("Metal5", "TopMetal1")}
    over_cells = {net: set() for net in NETS}
    for row in rows:
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        for x in range(box.xMin() + step // 2, box.xMax(), step):
            if near_macro(x, y):
                continue
            samples += 1
            for net_name in NETS:
                distance = None
                for index, (x0, y0, x1, y1) in enumerate(metal5[net_name]):
                    if x0 <= x <= x1:
                        d = abs((y0 + y1) // 2 - y)
                        if distance is None or d < distance:
                            distance = d
                        if d <= pitch:
                            over_cells[net_name].add(index)
                if distance is None or distance > pitch:
                    misses[(net_name, "Metal5")].append((x, y))
                distance = None
                for x0, y0, x1, y1 in topmetal1[net_name]:
                    if y0 <= y <= y1:
                        d = abs((x0 + x1) // 2 - x)
                        if distance is None or d < distance:
                            distance = d
                if distance is None or distance > pitch:
                    misses[(net_name, "TopMetal1")].append((x, y))
    if samples == 0:
        fail("no row point outside the macros")

    failed = False
    for net_name in NETS:
        length = sum(metal5[net_name][i][2] - metal5[net_name][i][0] for i in over_cells[net_name])
        unjoined = 0
        for i in over_cells[net_name]:
            x0, y0, x1, y1 = metal5[net_name][i]
            if not any(vx0 < x1 and x0 < vx1 and vy0 < y1 and y0 < vy1
                       for vx0, vy0, vx1, vy1 in vias5[net_name]):
                unjoined += 1
        print(f"grid_layers: {net_name}: {len(over_cells[net_name])} Metal5 stripes within a pitch of a cell row, "
              f"{length / dbu:.1f} um, {unjoined} without a via; "
              f"{len(topmetal1[net_name])} TopMetal1 stripes")
        if unjoined:
            failed = True
        for layer in ("Metal5", "TopMetal1"):
            found = misses[(net_name, layer)]
            if found:
                failed = True
                x, y = found[0]
                print(f"grid_layers: {net_name}: {len(found)} of {samples} row points farther than "
                      f"{PITCH_UM} um from a {layer} stripe, first at ({x / dbu:.2f}, {y / dbu:.2f}) um")
    if failed:
        print("GRID LAYERS FAIL")
        sys.exit(1)
    print(f"grid_layers: {samples} row points, each within {PITCH_UM} um of a Metal5 and a "
          f"TopMetal1 stripe of both nets")
    print("GRID LAYERS PASS")


main()
