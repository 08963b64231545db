#!/usr/bin/env python3

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    summary = text[text.index("=== design hierarchy ==="):]
    table = summary[summary.index(" cells\n"):summary.index(" submodules\n")]
    counts = {}
    areas = {}
    for line in table.splitlines()[1:]:
        fields = line.split()
        if len(fields) == 3 and re.match(r"\d+$", fields[0]):
            counts[fields[2]] = int(fields[0])
            areas[fields[2]] = float(fields[1])
    macros = {name: count for name, count in counts.items() if name.startswith("RM_")}
    buffers = sum(count for name, count in counts.items() if re.match(r"sg13g2_buf_\d+$", name))
    cells = sum(count for name, count in counts.items() if name not in macros)
    area = sum(areas[name] for name in counts if name not in macros and not re.match(r"sg13g2_buf_\d+$", name))
    flops = sum(count for name, count in counts.items() if re.match(r"sg13g2_s?df", name))
    print(f"cells {cells - buffers} without buffers ({cells} with {buffers} buffers)")
    print(f"flip-flops {flops}")
    print(f"cell area {area:.0f} um2 without buffers")
    print("macros " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))


if __name__ == "__main__":
    main()
