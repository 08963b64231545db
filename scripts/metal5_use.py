#!/usr/bin/env python3
# Usage: scripts/metal5_use.py 6_final.def
import collections
import re
import sys

PITCH = 420  # Metal5 track pitch in DEF units (make_tracks.tcl)
SIZES = {
    'RM_IHPSG13_1P_256x64_c2_bm_bist': (784480, 118780),
    'RM_IHPSG13_1P_1024x32_c2_bm_bist': (416640, 336460),
}
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
MACRO = re.compile(r'- (\S+) (RM_\S+) \+ FIXED \( (\d+) (\d+) \)')
CORE = re.compile(r'^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)')


def segments(text):
    points = []
    for match in POINT.finditer(text):
        x, y = match.group(1), match.group(2)
        if points:
            x = points[-1][0] if x == '*' else int(x)
            y = points[-1][1] if y == '*' else int(y)
        else:
            x, y = int(x), int(y)
        points.append((x, y))
    return list(zip(points, points[1:]))


def read(path):
    macros, signal, supply = [], [], []
    die = None
    section = None
    with open(path) as stream:
        for line in stream:
            match = CORE.match(line)
            if match:
                die = tuple(int(v) for v in match.groups())
            for name in ('COMPONENTS', 'SPECIALNETS', 'NETS'):
                if line.startswith(name + ' '):
                    section = name
                elif line.startswith('END ' + name):
                    section = None
            if section == 'COMPONENTS' and 'RM_IHPSG13' in line:
                name, master, x, y = MACRO.search(line).groups()
                width, height = SIZES[master]
                macros.append((int(x), int(y), int(x) + width, int(y) + height))
            elif section in ('NETS', 'SPECIALNETS'):
                match = re.search(r'(ROUTED|NEW) Metal5 (\d+ )?', line)
                if match:
                    width = int(match.group(2)) if match.group(2) else 0
                    target = signal if section == 'NETS' else supply
                    target.extend((a, b, width) for a, b in segments(line[match.end():]))
    if die is None or not macros:
        sys.exit('metal5_use: no die area or no macro in ' + path)
    return die, macros, signal, supply


def main():
    die, macros, signal, supply = read(sys.argv[1])
    west = max(box[2] for box in macros if box[0] < die[2] / 2)
    east = min(box[0] for box in macros if box[0] > die[2] / 2)
    band = min(box[1] for box in macros if box[0] > die[2] / 2) - 70000

    def region(x, y):
        for box in macros:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return 'over macros'
        if y < band:
            return 'south band'
        if west < x < east:
            return 'gap'
        return 'channels'

    use = {'signal': collections.Counter(), 'supply': collections.Counter()}
    for kind, items in (('signal', signal), ('supply', supply)):
        for a, b, width in items:
            if a[1] != b[1]:
                continue
            x0, x1 = sorted((a[0], b[0]))
            while x0 < x1:
                x2 = min(x1, x0 + 2000)
                use[kind][region((x0 + x2) / 2, a[1])] += (x2 - x0) * (width if kind == 'supply' else 1)
                x0 = x2
    area = collections.Counter()
    for x in range(die[0], die[2], 4000):
        for y in range(die[1], die[3], 4000):
            area[region(x + 2000, y + 2000)] += 16e6
    print('region        area mm2  signal Metal5 mm  of track length  supply share')
    for name in ('south band', 'gap', 'channels', 'over macros'):
        tracks = area[name] / PITCH
        print(f'{name:12s} {area[name] / 1e12:9.3f} {use["signal"][name] / 1e6:17.1f} '
              f'{100 * use["signal"][name] / tracks:15.1f}% {100 * use["supply"][name] / area[name]:12.1f}%')


main()
