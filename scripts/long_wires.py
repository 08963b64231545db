# Routed length against the pins' half-perimeter for each net that a
# slew or capacitance report of signoff names, on a routed database.
# A report, not a check: it prints one row a net and fails only when it
# cannot read its inputs. Run as
#   ANE_ODB=6_final.odb ANE_REPORTS="max_slew.rpt max_capacitance.rpt" \
#     openroad -python -no_splash scripts/long_wires.py
import os
import re
import sys

import odb

VIOLATION = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)")


def fail(text):
    print("long_wires: cannot report: %s" % text)
    sys.exit(2)


def main():
    path = os.environ.get("ANE_ODB", "")
    reports = os.environ.get("ANE_REPORTS", "").split()
    if not os.path.isfile(path):
        fail("no database %r" % path)
    if not reports:
        fail("ANE_REPORTS names no report")
    pins = []
    for report in reports:
        if not os.path.isfile(report):
            fail("no report %r" % report)
        kind = "slew" if "slew" in os.path.basename(report) else "cap"
        with open(report) as handle:
            text = handle.read()
        if "VIOLATED" not in text and text.strip():
            fail("%s holds no violation rows" % report)
        for line in text.splitlines():
            match = VIOLATION.match(line)
            if match:
                pins.append((kind, match.group(1), float(match.group(3))))
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    seen = set()
    print("kind value net driver loads hpwl_um wire_um ratio")
    for kind, pin, value in pins:
        owner, term = pin.rsplit("/", 1)
        inst = block.findInst(owner) or block.findInst(re.sub(r"([\[\]])", r"\\\1", owner))
        if inst is None:
            fail("no instance %s in the database" % owner)
        net = inst.findITerm(term).getNet()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        xs, ys = [], []
        for iterm in net.getITerms():
            _, x, y = iterm.getAvgXY()
            xs.append(x)
            ys.append(y)
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        wire = net.getWire()
        length = wire.getLength() / dbu if wire else 0.0
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        driver = drivers[0].getInst().getMaster().getName() if drivers else "port"
        print("%s %.3f %s %s %d %.0f %.0f %.2f" % (kind, value, net.getName(), driver,
              len(net.getITerms()) - len(drivers), hpwl, length, length / max(hpwl, 1.0)))


main()
