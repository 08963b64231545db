#!/usr/bin/env python3
"""Copy the path with the least slack from signoff's timing reports.

Usage: path_excerpt.py TITLE REPORT [TITLE REPORT ...]

Each REPORT is a setup.rpt or hold.rpt that signoff's slack check wrote.
The report holds one block per path, each from 'Startpoint:' to its
'slack' line. Recovery and removal paths stand in the same reports, so
only paths whose endpoint is a data pin (D, SCD or a macro input) or an
output port are taken. The block with the least slack is printed under
its title. A report that is missing, empty or without such a path stops
the script with exit status 1.
"""
import re
import sys

CHECK_PINS = ("RESET_B", "SET_B")


def blocks(text):
    """Each path of the report as its list of lines."""
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            if re.search(r"\sslack \((MET|VIOLATED)\)", line):
                yield current
                current = None


def slack_of(block):
    match = re.match(r"\s*(-?\d+(\.\d+)?)\s+slack", block[-1])
    if not match:
        raise ValueError("no slack in: " + block[-1])
    return float(match.group(1))


def is_data_path(block):
    """A setup or hold path, not recovery or removal: its last pin is no reset."""
    for line in reversed(block):
        match = re.search(r"[v^] (\S+) \(", line)
        if match:
            pin = match.group(1)
            return not pin.endswith(CHECK_PINS)
    return False


def main(argv):
    if len(argv) < 3 or len(argv) % 2 == 0:
        print(__doc__.strip())
        return 1
    for title, path in zip(argv[1::2], argv[2::2]):
        try:
            text = open(path).read()
        except OSError as error:
            print(f"path excerpt: cannot read {path}: {error}", file=sys.stderr)
            return 1
        paths = [block for block in blocks(text) if is_data_path(block)]
        if not paths:
            print(f"path excerpt: no setup or hold path in {path}", file=sys.stderr)
            return 1
        worst = min(paths, key=slack_of)
        print(f"== {title}")
        print("\n".join(worst))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
