#!/usr/bin/env python3
"""Set a release run's sign-off figures beside the recorded ones.

Usage: release_table.py RECORD LEVEL=REPORT[,BASE] [LEVEL=REPORT[,BASE] ...]

RECORD is runs/signoff.csv (name, figure, value), which signoff's
--record writes. Each REPORT is the report.json of that level's whole
sign-off run in the release build. For each level the script prints the
verdict, the open checks and every recorded figure with the release run's
value, as a reStructuredText table. BASE, when given, is the report.json
of the run of record; then every figure of the two reports is compared,
and the count of equal figures and each one that differs are printed
under the table. Two things are left out of that comparison and named
under the table: figures in seconds (names ending in _s), which are the
run time of a tool and move with the machine's load, and the status of
the record check, which has nothing to judge (N/A) in a run that writes
the record and compares with it in any other.

release_table.py --figures REPORT writes the verdict, the status of each
check and every figure of REPORT as a short JSON file, which can stand as
BASE.

Two figures are equal when they agree to the six significant digits that
the record keeps. The script exits with status 1 when a report or the
record is missing or cannot be read, when a level has no recorded
figures, when a recorded figure is missing from the report, or when any
figure differs; the table is printed in every case that can be read.
"""
import csv
import json
import sys


def same(recorded, measured):
    """Equal to the record's six significant digits."""
    return float("%.6g" % measured) == float("%.6g" % recorded)


def status(check):
    """A check's status, from a full report or from a short one."""
    return check if isinstance(check, str) else check["status"]


def short(path):
    """The verdict, the check statuses and the figures of a report."""
    with open(path) as handle:
        report = json.load(handle)
    return {"generated": "by scripts/release_table.py --figures from signoff's"
                         " report.json; do not edit",
            "name": report["name"], "verdict": report["verdict"],
            "not_run": report["not_run"],
            "checks": {name: status(check) for name, check in report["checks"].items()},
            "figures": report["figures"]}


def main(argv):
    if len(argv) == 3 and argv[1] == "--figures":
        print(json.dumps(short(argv[2]), indent=1, sort_keys=True))
        return 0
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 1
    record = {}
    with open(argv[1], newline="") as handle:
        for row in csv.DictReader(handle):
            record.setdefault(row["name"], {})[row["figure"]] = float(row["value"])
    faults = []
    out = []
    for pair in argv[2:]:
        level, sep, paths = pair.partition("=")
        if not sep:
            raise ValueError("not LEVEL=REPORT: " + pair)
        path, _, base_path = paths.partition(",")
        with open(path) as handle:
            report = json.load(handle)
        if report.get("name") != level:
            faults.append("%s: the report is of level %r" % (level, report.get("name")))
        figures = report["figures"]
        recorded = record.get(level)
        if not recorded:
            faults.append("%s: no recorded figures" % level)
            continue
        opened = sorted(name for name, check in report["checks"].items()
                        if status(check) not in ("pass", "n/a"))
        out.append("")
        out.append("``%s``: SIGNOFF %s; open or failed: %s; not run: %s" % (
            level, report["verdict"], ", ".join(opened) or "none",
            ", ".join(report["not_run"]) or "none"))
        out.append("")
        rows = []
        for name in sorted(recorded):
            if name not in figures:
                faults.append("%s: %s is not in the report" % (level, name))
                rows.append((name, "%g" % recorded[name], "missing", "no"))
                continue
            equal = same(recorded[name], figures[name])
            if not equal:
                faults.append("%s: %s is %g, recorded %g" % (
                    level, name, figures[name], recorded[name]))
            rows.append((name, "%g" % recorded[name], "%.6g" % figures[name],
                         "yes" if equal else "no"))
        head = ("figure", "recorded", "release run", "equal")
        width = [max(len(r[i]) for r in rows + [head]) for i in range(4)]
        rule = "  ".join("=" * w for w in width)
        out.append(rule)
        out.append("  ".join(h.ljust(w) for h, w in zip(head, width)).rstrip())
        out.append(rule)
        for row in rows:
            out.append("  ".join(c.ljust(w) for c, w in zip(row, width)).rstrip())
        out.append(rule)
        if base_path:
            with open(base_path) as handle:
                base = json.load(handle)
            if base.get("name") != level:
                faults.append("%s: the base report is of level %r" % (level, base.get("name")))
            checks = {name: status(check) for name, check in report["checks"].items()
                      if name != "record"}
            base_checks = {name: status(check) for name, check in base["checks"].items()
                           if name != "record"}
            if checks != base_checks:
                faults.append("%s: check statuses differ from the run of record's" % level)
            if base["verdict"] != report["verdict"]:
                faults.append("%s: verdict %s, the run of record's %s" % (
                    level, report["verdict"], base["verdict"]))
            names = sorted(set(base["figures"]) | set(figures))
            timed = [name for name in names if name.endswith("_s")]
            names = [name for name in names if not name.endswith("_s")]
            differ = []
            for name in names:
                one, two = base["figures"].get(name), figures.get(name)
                if not (isinstance(one, (int, float)) and isinstance(two, (int, float))
                        and same(one, two)):
                    differ.append("%s (%s, release %s)" % (name, one, two))
            for item in differ:
                faults.append("%s: %s" % (level, item))
            out.append("")
            out.append("Against the report of the run of record: %d of %d figures equal%s" % (
                len(names) - len(differ), len(names),
                "; differ: " + "; ".join(differ) if differ else "."))
            out.append("Check statuses %s, the record check aside (%s here). Run times not "
                       "compared: %s." % (
                           "differ" if checks != base_checks else "equal",
                           status(report["checks"].get("record", "absent")),
                           ", ".join("%s (%.4g, release %.4g)" % (
                               name, base["figures"][name], figures[name])
                               for name in timed) or "none"))
    print("\n".join(out))
    for fault in faults:
        print("differs: " + fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("release_table: %s" % error, file=sys.stderr)
        sys.exit(1)
