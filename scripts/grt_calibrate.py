#!/usr/bin/env python3
"""Global-route wire estimate against signoff's extraction, net by net.

Reads the estimate that scripts/grt_calibrate.tcl writes (one line a net:
name, wire capacitance in fF, pin count) and one SPEF corner of signoff's
extraction of the routed database, and prints the ratio of extracted to
estimated wire capacitance by size of net, with the nets named in an
optional list (one name a line). A report, not a check: it fails only when
it cannot read its inputs or when the two share no net.

    scripts/grt_calibrate.py ESTIMATE SPEF [NAMES]
"""
import re
import statistics
import sys


def fail(text):
    print("grt_calibrate: cannot report: %s" % text)
    sys.exit(2)


def read_estimate(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail("unparsed estimate line %r" % line.rstrip())
            nets[fields[0].replace("\\", "")] = float(fields[1])
    if not nets:
        fail("%s holds no net" % path)
    return nets


def read_spef(path):
    """Total capacitance of each D_NET in fF, by net name."""
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                totals[name.replace("\\", "")] = float(total)
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    # Instances share the map with nets; a net's D_NET
                    # names its own index, so the first name an index
                    # gets is kept.
                    names.setdefault(fields[0], fields[1])
    if scale is None:
        fail("%s has no *C_UNIT" % path)
    if not totals:
        fail("%s holds no D_NET" % path)
    return {name: value * scale for name, value in totals.items()}


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: grt_calibrate.py ESTIMATE SPEF [NAMES]")
    for path in sys.argv[1:]:
        try:
            open(path).close()
        except OSError as error:
            fail(str(error))
    estimate = read_estimate(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    common = [n for n in estimate if n in extracted and estimate[n] > 0.5]
    if not common:
        fail("the estimate and the extraction share no net")
    print("nets compared: %d of %d estimated, %d extracted" % (len(common), len(estimate), len(extracted)))
    print("estimate_ff_range nets median_ratio p90_ratio max_ratio")
    bins = [(0.5, 20), (20, 50), (50, 100), (100, 200), (200, 400), (400, 1e9)]
    for low, high in bins:
        ratios = sorted(extracted[n] / estimate[n] for n in common if low <= estimate[n] < high)
        if not ratios:
            continue
        p90 = ratios[min(len(ratios) - 1, int(0.9 * len(ratios)))]
        print("%g-%g %d %.3f %.3f %.3f" % (low, high, len(ratios), statistics.median(ratios), p90, ratios[-1]))
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            wanted = [line.strip().replace("\\", "") for line in handle if line.strip()]
        print("net estimate_ff extracted_ff ratio")
        ratios = []
        for name in wanted:
            if name not in estimate or name not in extracted:
                print("%s missing" % name)
                continue
            ratio = extracted[name] / estimate[name] if estimate[name] > 0 else float("inf")
            ratios.append(ratio)
            print("%s %.1f %.1f %.3f" % (name, estimate[name], extracted[name], ratio))
        if ratios:
            print("named nets: %d, median ratio %.3f" % (len(ratios), statistics.median(ratios)))


if __name__ == "__main__":
    main()
