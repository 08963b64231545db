#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
SCRIPT = os.path.join(ROOT, "scripts/hold_share.py")


def share_check(database, limit):
    result = subprocess.run([sys.executable, SCRIPT, database, "--limit", str(limit)],
                            capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("HOLD SHARE")]
    return result.returncode, lines[-1] if lines else "", result.stdout


def main():
    parser = argparse.ArgumentParser(description="Bad-input cases of the hold-repair share check")
    parser.add_argument("database", help="placed or later OpenDB database")
    parser.add_argument("--out", default="build/hold_share_bad")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # HOLD CELLS
    # A database without hold cells gets a forced repair on a copy.
    status, verdict, text = share_check(args.database, 100)
    match = re.search(r"hold-repair cells \S+: (\d+) instances", text)
    if status != 0 or not match:
        print(f"hold share: cannot read {args.database}: {verdict or text[-300:]}")
        return 1
    database = args.database
    if int(match.group(1)) == 0:
        database = os.path.join(args.out, "forced_hold.odb")
        log = os.path.join(args.out, "forced_hold.log")
        environment = dict(os.environ, HOLD_INPUT=os.path.abspath(args.database), HOLD_OUTPUT=database)
        with open(log, "w") as handle:
            subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "tests/hold_share/force_hold.tcl")],
                           stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        status, verdict, text = share_check(database, 100)
        match = re.search(r"hold-repair cells \S+: (\d+) instances", text)
        if status != 0 or not match or int(match.group(1)) == 0:
            print(f"hold share: forced repair left no hold cells (see {log})")
            return 1
    share = float(re.search(r"([\d.]+)% of standard-cell area", verdict).group(1))
    print(f"{database}: {match.group(1)} hold cells, {share:.2f}%")

    # CASES
    not_a_database = os.path.join(args.out, "not_a_database.odb")
    with open(not_a_database, "w") as handle:
        handle.write("not a database\n")
    cases = [
        ("limit below the share", database, share / 2, 1),
        ("limit of zero", database, 0, 1),
        ("missing database", os.path.join(args.out, "missing.odb"), 8, 1),
        ("file that is not a database", not_a_database, 8, 1),
        ("limit above the share", database, share * 2, 0),
    ]
    passed = 0
    failed = 0
    for name, path, limit, expected in cases:
        status, verdict, _ = share_check(path, limit)
        if (status != 0) == bool(expected):
            print(f"{name}: exit {status} as expected: {verdict}")
            passed += 1
        else:
            print(f"{name}: MISSED, exit {status}: {verdict}")
            failed += 1
    print(f"hold share bad inputs: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
