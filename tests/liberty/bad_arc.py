#!/usr/bin/env python3
"""Copy a timing model with one clock-to-output arc scaled or taken out."""

import argparse
import re
import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"bad arc: the group at line {start + 1} does not close")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("copy")
    parser.add_argument("--pin", default="smp_valid")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scale", type=float)
    parser.add_argument("--remove", action="store_true")
    arguments = parser.parse_args()
    if (arguments.scale is not None) == arguments.remove:
        sys.exit("bad arc: give either --scale or --remove")

    with open(arguments.model) as model:
        lines = model.read().split("\n")

    pins = [index for index, line in enumerate(lines) if line.strip() == f'pin("{arguments.pin}") {{']
    if len(pins) != 1:
        sys.exit(f"bad arc: {len(pins)} pin groups named {arguments.pin} in {arguments.model}")
    pin_end = group_end(lines, pins[0])

    # The timing group of the clock's rising edge inside the pin.
    arcs = []
    index = pins[0] + 1
    while index < pin_end:
        if lines[index].strip() == "timing() {":
            end = group_end(lines, index)
            body = [line.strip() for line in lines[index:end + 1]]
            if "timing_type : rising_edge;" in body and f'related_pin : "{arguments.clock}";' in body:
                arcs.append((index, end))
            index = end
        index += 1
    if len(arcs) != 1:
        sys.exit(f"bad arc: {len(arcs)} arcs from {arguments.clock} to {arguments.pin}")
    start, end = arcs[0]

    if arguments.remove:
        del lines[start:end + 1]
    else:
        table = None
        scaled = 0
        for index in range(start, end + 1):
            found = re.match(r"\s*(\w+)\(", lines[index])
            if found and lines[index].rstrip().endswith("{"):
                table = found.group(1)
            values = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', lines[index])
            if values and table in ("cell_rise", "cell_fall"):
                numbers = [float(word) * arguments.scale for word in values.group(2).split(",")]
                lines[index] = values.group(1) + ",".join(f"{number:.5f}" for number in numbers) + values.group(3)
                scaled += 1
        if scaled != 2:
            sys.exit(f"bad arc: {scaled} delay tables found on {arguments.clock} to {arguments.pin}, not 2")

    with open(arguments.copy, "w") as copy:
        copy.write("\n".join(lines))


if __name__ == "__main__":
    main()
