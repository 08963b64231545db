#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "TopMetal1"
HEADER = ["Edge", "Order", "Pins", "Layer", "First (um)", "Last (um)"]
TOLERANCE = 0.01
EPSILON = 1e-6


class InputError(Exception):
    pass


# ABSTRACT
def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    block = []
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s:%d" % (path, number)
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS",
                       "SYMMETRY", "DIRECTION", "USE", "SHAPE"):
            if words[-1] != ";":
                raise InputError("%s: statement without ';': %s" % (where, line.strip()))
        elif keyword == "UNITS" and words == ["UNITS"]:
            block.append("UNITS")
        elif keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                raise InputError("%s: a second MACRO %s" % (where, words[1]))
            macro = words[1]
            block.append("MACRO")
        elif keyword == "ORIGIN":
            if len(words) != 4 or float(words[1]) != 0 or float(words[2]) != 0:
                raise InputError("%s: origin is not 0 0: %s" % (where, line.strip()))
        elif keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise InputError("%s: unreadable SIZE: %s" % (where, line.strip()))
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2 and block == ["MACRO"]:
            pin = words[1]
            if pin in pins:
                raise InputError("%s: pin %s given twice" % (where, pin))
            pins[pin] = []
            block.append("PIN")
        elif keyword in ("PORT", "OBS") and len(words) == 1:
            block.append(keyword)
            layer = None
        elif keyword == "LAYER" and len(words) == 3 and words[2] == ";" and block[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
        elif keyword == "RECT" and block[-1:] in (["PORT"], ["OBS"]):
            if len(words) != 6 or words[5] != ";" or layer is None:
                raise InputError("%s: unreadable RECT: %s" % (where, line.strip()))
            rect = tuple(float(word) for word in words[1:5])
            if block[-1] == "PORT":
                pins[pin].append((layer, rect))
        elif keyword == "END":
            name = words[1] if len(words) > 1 else None
            if name is None and block[-1:] in (["PORT"], ["OBS"]):
                block.pop()
            elif name == "UNITS" and block[-1:] == ["UNITS"]:
                block.pop()
            elif block[-1:] == ["PIN"] and name == pin:
                block.pop()
                pin = None
            elif block[-1:] == ["MACRO"] and name == macro:
                block.pop()
            elif name == "LIBRARY" and not block:
                pass
            else:
                raise InputError("%s: END out of place: %s" % (where, line.strip()))
        else:
            raise InputError("%s: unparsed line: %s" % (where, line.strip()))
    if block:
        raise InputError("%s: %s not closed" % (path, block[-1]))
    if macro is None or size is None:
        raise InputError("%s: no MACRO with a SIZE" % path)
    for name, shapes in pins.items():
        if not shapes:
            raise InputError("%s: pin %s has no shape" % (path, name))
    return macro, size, pins


def edge_of(shapes, size):
    width, height = size
    touched = set()
    for _, (x0, y0, x1, y1) in shapes:
        if abs(x0) < EPSILON:
            touched.add("west")
        if abs(y0) < EPSILON:
            touched.add("south")
        if abs(x1 - width) < EPSILON:
            touched.add("east")
        if abs(y1 - height) < EPSILON:
            touched.add("north")
    if len(touched) != 1:
        return None
    return touched.pop()


# South and north count from the west end, west and east from the north end.
def along(edge, shapes):
    x0 = min(rect[0] for _, rect in shapes)
    y0 = min(rect[1] for _, rect in shapes)
    x1 = max(rect[2] for _, rect in shapes)
    y1 = max(rect[3] for _, rect in shapes)
    if edge in ("south", "north"):
        return (x0 + x1) / 2.0
    return (y0 + y1) / 2.0


def sort_key(edge, position):
    return position if edge in ("south", "north") else -position


# PIN TABLE
def section(path, title):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))

    def heading(index):
        return (index + 1 < len(lines) and lines[index].strip() and not lines[index].startswith(" ")
                and re.fullmatch(r"([-=~^\"'`#*+])\1*", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index]))

    start = None
    for index in range(len(lines)):
        if heading(index) and lines[index] == title:
            if start is not None:
                raise InputError("%s: two sections %s" % (path, title))
            start = index + 2
    if start is None:
        raise InputError("%s: no section %s" % (path, title))
    end = start
    while end < len(lines) and not heading(end):
        end += 1
    return lines[start:end], start


def read_table(path):
    lines, offset = section(path, "Pins")
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(starts) != 1:
        raise InputError("%s: section Pins holds %d list tables, not one" % (path, len(starts)))
    rows = []
    header_rows = None
    index = starts[0] + 1
    while index < len(lines):
        line = lines[index]
        where = "%s:%d" % (path, offset + index + 1)
        stripped = line.strip()
        if not stripped:
            index += 1
            continue
        if not line.startswith(" "):
            break
        option = re.fullmatch(r":([a-z-]+):\s*(.*)", stripped)
        cell = re.fullmatch(r"(\* )?- (.*)", stripped)
        if option and not rows:
            if option.group(1) == "header-rows":
                header_rows = option.group(2)
            elif option.group(1) not in ("widths", "width", "class", "align"):
                raise InputError("%s: unknown table option %s" % (where, option.group(1)))
        elif cell and cell.group(1):
            rows.append([cell.group(2).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(2).strip())
        else:
            raise InputError("%s: unparsed table line: %s" % (where, stripped))
        index += 1
    if header_rows != "1":
        raise InputError("%s: the pin table needs :header-rows: 1" % path)
    if not rows or rows[0] != HEADER:
        raise InputError("%s: the pin table's header is %s, not %s" % (path, rows[0] if rows else None, HEADER))
    return rows[1:]


def expand(text):
    names = []
    for item in text.split(","):
        item = item.strip().strip("`")
        bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]", item)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            step = -1 if high >= low else 1
            names.extend("%s[%d]" % (bus.group(1), bit) for bit in range(high, low + step, step))
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", item):
            names.append(item)
        else:
            raise InputError("unreadable pin name %r" % item)
    return names


def table_pins(rows):
    expected = {}
    groups = []
    for row in rows:
        if len(row) != len(HEADER):
            raise InputError("table row %s has %d cells" % (row, len(row)))
        edge, order, pins, layer, first, last = row
        if edge not in ("south", "west", "north", "east"):
            raise InputError("table row %s: unknown edge %s" % (row[2], edge))
        span = re.fullmatch(r"(\d+)( to (\d+))?", order)
        if not span:
            raise InputError("table row %s: unreadable order %r" % (row[2], order))
        begin = int(span.group(1))
        finish = int(span.group(3) or begin)
        names = expand(pins)
        if len(names) != finish - begin + 1:
            raise InputError("table row %s: %d pins for order %s" % (pins, len(names), order))
        try:
            positions = (float(first), float(last))
        except ValueError:
            raise InputError("table row %s: unreadable position %s, %s" % (pins, first, last))
        for offset, name in enumerate(names):
            if name in expected:
                raise InputError("table: pin %s given twice" % name)
            expected[name] = (edge, begin + offset, layer)
        groups.append((edge, names, positions))
    for edge in sorted({entry[0] for entry in expected.values()}):
        orders = sorted(entry[1] for entry in expected.values() if entry[0] == edge)
        if orders != list(range(1, len(orders) + 1)):
            raise InputError("table: the %s edge's order does not run 1 to %d" % (edge, len(orders)))
    return expected, groups


# COMPARISON
def compare(size, pins, expected, groups):
    failures = []
    for supply in SUPPLIES:
        if supply not in pins:
            failures.append("supply pin %s missing" % supply)
            continue
        layers = sorted({layer for layer, _ in pins[supply]})
        if layers != [SUPPLY_LAYER]:
            failures.append("supply pin %s on %s, not on %s alone" % (supply, ", ".join(layers), SUPPLY_LAYER))

    signals = {name: shapes for name, shapes in pins.items() if name not in SUPPLIES}
    for name in sorted(set(signals) - set(expected)):
        failures.append("pin %s is in the abstract but not in the table" % name)
    for name in sorted(set(expected) - set(signals)):
        failures.append("pin %s is in the table but not in the abstract" % name)

    found = {}
    by_edge = {}
    for name, shapes in signals.items():
        edge = edge_of(shapes, size)
        if edge is None:
            failures.append("pin %s does not lie on exactly one edge" % name)
            continue
        position = along(edge, shapes)
        layers = sorted({layer for layer, _ in shapes})
        found[name] = (edge, position, layers)
        by_edge.setdefault(edge, []).append((sort_key(edge, position), name))
    for edge, entries in by_edge.items():
        for order, (_, name) in enumerate(sorted(entries), 1):
            found[name] += (order,)

    for name in sorted(set(expected) & set(found)):
        edge, order, layer = expected[name]
        got_edge, _, got_layers, got_order = found[name]
        if got_edge != edge:
            failures.append("pin %s on the %s edge, table %s" % (name, got_edge, edge))
        elif got_order != order:
            failures.append("pin %s is %s pin %d, table %d" % (name, edge, got_order, order))
        if got_layers != [layer]:
            failures.append("pin %s on %s, table %s" % (name, ", ".join(got_layers), layer))

    for edge, names, positions in groups:
        for name, position in ((names[0], positions[0]), (names[-1], positions[1])):
            if name in found and abs(found[name][1] - position) > TOLERANCE:
                failures.append("pin %s at %.3f um along the %s edge, table %.2f" % (
                    name, found[name][1], edge, position))
    return failures, by_edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("table", help="reStructuredText file with the section Pins")
    args = parser.parse_args()

    try:
        macro, size, pins = read_lef(args.lef)
        expected, groups = table_pins(read_table(args.table))
        failures, by_edge = compare(size, pins, expected, groups)
    except (InputError, ValueError) as error:
        print("check_lef: cannot check: %s" % error)
        sys.exit(2)
    print("check_lef: %s, %.2f x %.2f um, %s, %d table rows" % (
        macro, size[0], size[1],
        ", ".join("%d %s pins" % (len(by_edge[edge]), edge) for edge in sorted(by_edge)), len(groups)))
    for failure in failures[:40]:
        print("check_lef: FAIL %s" % failure)
    if len(failures) > 40:
        print("check_lef: FAIL and %d more" % (len(failures) - 40))
    print("check_lef: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
