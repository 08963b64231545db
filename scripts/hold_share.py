#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

# The resizer names every hold buffer or delay cell that it inserts hold<N>,
# under the hierarchy prefix of the pin it repairs (u_stat_b/hold25610).
HOLD_NAME = r"(^|/)hold\d+$"


def restart_in_openroad():
    command = ["openroad", "-python", "-no_init", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print(f"HOLD SHARE FAIL: cannot start openroad ({error})")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold-repair cell area as a share of standard-cell area")
    parser.add_argument("database", help="OpenDB database after the clock tree")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--pattern", default=HOLD_NAME, help="regular expression for hold-repair instance names")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        restart_in_openroad()

    if not os.path.isfile(args.database):
        print(f"HOLD SHARE FAIL: {args.database} does not exist")
        return 1
    if args.limit <= 0:
        print(f"HOLD SHARE FAIL: limit {args.limit}% must be above zero")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"HOLD SHARE FAIL: {args.database} holds no block")
        return 1

    # AREA
    # Macros, fill, decap spacers, taps and end caps are left out of the cell area.
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(args.pattern)
    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_masters = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or master.isPad() or master.isFiller():
            continue
        if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        cell_count += 1
        if pattern.search(inst.getName()):
            hold_area += area
            hold_masters[master.getName()] += 1

    if cell_count == 0:
        print(f"HOLD SHARE FAIL: {args.database} holds no standard cells")
        return 1
    share = 100.0 * hold_area / cell_area
    print(f"standard cells: {cell_count} instances, {cell_area:.1f} um2")
    print(f"hold-repair cells ({args.pattern}): {sum(hold_masters.values())} instances, {hold_area:.1f} um2")
    for name, count in sorted(hold_masters.items()):
        print(f"  {name}: {count}")
    if not hold_masters:
        print("note: no instance matches the hold-repair name pattern")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"HOLD SHARE {verdict}: {share:.2f}% of standard-cell area, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


# openroad -python turns SystemExit into an error of its own, so the status
# is passed by os._exit.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
