#!/usr/bin/env python3
"""Writes a bad copy of the block's abstract, an input that the LEF check
must fail, and prints the pins that it changed.

Usage: tests/views/bad_lef.py CASE IN.lef OUT.lef
CASE is swap (the 100th and 101st south pins from the west trade their
shapes), dropped (the pin sys_slot is left out) or supply (the shapes of
VDD move from TopMetal1 to Metal5).
"""

import re
import sys

case, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
pin_pattern = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)


def port(body):
    return re.search(r"^    PORT\n.*?^    END\n", body, re.M | re.S).group(0)


def south_centre(body):
    rects = [[float(value) for value in rect.split()] for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", port(body))]
    if rects and all(rect[1] == 0 for rect in rects):
        return sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects))
    return None


if case == "swap":
    ports = {}
    centres = {}
    for match in pin_pattern.finditer(text):
        centre = south_centre(match.group(2))
        if centre is not None:
            ports[match.group(1)] = port(match.group(2))
            centres[match.group(1)] = centre
    south = sorted(centres, key=centres.get)
    if len(south) < 101:
        sys.exit("bad_lef: only %d south pins" % len(south))
    changed = south[99:101]
    partner = {changed[0]: changed[1], changed[1]: changed[0]}
    text = pin_pattern.sub(lambda match: match.group(0).replace(
        ports[match.group(1)], ports[partner[match.group(1)]]) if match.group(1) in partner else match.group(0), text)
elif case == "dropped":
    changed = ["sys_slot"]
    text = pin_pattern.sub(lambda match: "" if match.group(1) in changed else match.group(0), text)
elif case == "supply":
    changed = ["VDD"]
    text = pin_pattern.sub(lambda match: match.group(0).replace("LAYER TopMetal1 ;", "LAYER Metal5 ;")
                           if match.group(1) in changed else match.group(0), text)
else:
    sys.exit("bad_lef: unknown case %s" % case)

with open(source) as handle:
    if handle.read() == text:
        sys.exit("bad_lef: the %s case changed nothing" % case)
with open(target, "w") as handle:
    handle.write(text)
print(" ".join(changed))
