#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

BANNED = [
    "sg13g2_nand4_1",
    "sg13g2_nor4_1",
    "sg13g2_nor4_2",
    "sg13g2_mux4_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
]
CAP_SCALE = 1.12
CAP_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def drop_liberty_cells(text, cells):
    out = []
    pos = 0
    removed = []
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.start() < pos:
            continue
        name = match.group(1)
        if name not in cells:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            char = text[end]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[pos:match.start()])
        pos = end + 1
        removed.append(name)
    out.append(text[pos:])
    return "".join(out), removed


def drop_lef_macros(text, cells):
    removed = []
    for name in cells:
        pattern = re.compile(r"^MACRO %s\n.*?^END %s\n" % (name, name), re.M | re.S)
        text, count = pattern.subn("", text)
        if count:
            removed.append(name)
    return text, removed


def scale_rcx(text):
    lines = text.split("\n")
    scaling = False
    scaled = 0
    for index, line in enumerate(lines):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            metal = int(header.group(1))
            scaling = metal <= 5 and header.group(2) != "RESOVER"
            continue
        fields = line.split()
        if scaling and len(fields) == 4 and all(re.match(r"^[-+0-9.eE]+$", field) for field in fields):
            fields[1] = "%.6g" % (float(fields[1]) * CAP_SCALE)
            fields[2] = "%.6g" % (float(fields[2]) * CAP_SCALE)
            lines[index] = " ".join(fields)
            scaled += 1
    return "\n".join(lines), scaled


def scale_set_rc(text):
    def layer(match):
        return "%s%.6E" % (match.group(1), float(match.group(2)) * CAP_SCALE)

    names = "|".join(CAP_LAYERS)
    text, layers = re.subn(r"(set_layer_rc -layer (?:%s) .*-capacitance )([0-9.Ee+-]+)" % names, layer, text)
    text, wires = re.subn(r"(set_wire_rc -(?:signal|clock) .*-capacitance )([0-9.Ee+-]+)", layer, text)
    return text, layers, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="installed platform folder")
    parser.add_argument("target", help="folder to create")
    args = parser.parse_args()

    if os.path.exists(args.target):
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target, symlinks=False)

    lib_dir = os.path.join(args.target, "lib")
    libraries = 0
    for name in sorted(os.listdir(lib_dir)):
        if not name.startswith("sg13g2_stdcell_") or not name.endswith(".lib"):
            continue
        path = os.path.join(lib_dir, name)
        with open(path) as handle:
            text = handle.read()
        text, removed = drop_liberty_cells(text, BANNED)
        if sorted(removed) != sorted(BANNED):
            sys.exit("eco_platform: %s lacks %s" % (name, sorted(set(BANNED) - set(removed))))
        with open(path, "w") as handle:
            handle.write(text)
        libraries += 1
    if libraries == 0:
        sys.exit("eco_platform: no standard-cell Liberty in %s" % lib_dir)

    lef_path = os.path.join(args.target, "lef", "sg13g2_stdcell.lef")
    with open(lef_path) as handle:
        text = handle.read()
    text, removed = drop_lef_macros(text, BANNED)
    if sorted(removed) != sorted(BANNED):
        sys.exit("eco_platform: LEF lacks %s" % sorted(set(BANNED) - set(removed)))
    with open(lef_path, "w") as handle:
        handle.write(text)

    config_path = os.path.join(args.target, "config.mk")
    with open(config_path) as handle:
        text = handle.read()
    for name in BANNED:
        text = re.sub(r"\b%s\b" % name, "", text)
    with open(config_path, "w") as handle:
        handle.write(text)

    for rules in ("rcx_patterns.rules", "IHP_rcx_patterns.rules"):
        path = os.path.join(args.target, rules)
        with open(path) as handle:
            text, scaled = scale_rcx(handle.read())
        if scaled == 0:
            sys.exit("eco_platform: no Metal1 to Metal5 capacitance scaled in %s" % rules)
        with open(path, "w") as handle:
            handle.write(text)

    set_rc = os.path.join(args.target, "setRC.tcl")
    with open(set_rc) as handle:
        text = handle.read()
    scaled, layers, wires = scale_set_rc(text)
    if layers != len(CAP_LAYERS) or wires != 2:
        sys.exit("eco_platform: setRC.tcl scaled %d layers and %d wire types, not %d and 2"
                 % (layers, wires, len(CAP_LAYERS)))
    with open(set_rc, "w") as handle:
        handle.write(scaled)

    print("eco_platform: removed %d cells, Metal1 to Metal5 capacitance x%.2f" % (len(BANNED), CAP_SCALE))


if __name__ == "__main__":
    main()
