#!/usr/bin/env python3
"""Compare two GDS files byte for byte, the dates of their records aside.

Usage: gds_dates.py A.gds B.gds

A GDS library record (BGNLIB) and each structure record (BGNSTR) carry
the dates of their last change and last access, which differ between two
writes of the same layout. The script reads both files' records, and
exits with status 0 only when both have the same length and the same
records and every byte that differs lies inside the dates of a library or
structure record. It prints the count of bytes that differ and the count
of them outside the dates. A file that cannot be read or parsed stops it
with status 1.
"""
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(data):
    """Each record's (kind, start of its data, end) in file order."""
    out = []
    i = 0
    while i + 4 <= len(data):
        size, kind = struct.unpack(">HH", data[i:i + 4])
        if size < 4 or i + size > len(data):
            raise ValueError("bad record of %d bytes at byte %d" % (size, i))
        out.append((kind, i + 4, i + size))
        i += size
        if kind == 0x0400:  # ENDLIB
            return out
    raise ValueError("no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 1
    one = open(argv[1], "rb").read()
    two = open(argv[2], "rb").read()
    first, second = records(one), records(two)
    if len(one) != len(two) or [r[0] for r in first] != [r[0] for r in second]:
        print("gds_dates: the files differ in length or records", file=sys.stderr)
        return 1
    dates = set()
    for kind, start, end in first:
        if kind in DATED:
            dates.update(range(start, end))
    differ = [k for k, (a, b) in enumerate(zip(one, two)) if a != b]
    outside = [k for k in differ if k not in dates]
    print("%d bytes differ, %d of them outside the dates of %d library and structure records"
          % (len(differ), len(outside), sum(1 for r in first if r[0] in DATED)))
    if outside:
        print("gds_dates: first difference outside the dates at byte %d" % outside[0],
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError, struct.error) as error:
        print("gds_dates: %s" % error, file=sys.stderr)
        sys.exit(1)
