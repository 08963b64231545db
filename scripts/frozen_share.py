#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_platform import BANNED  # noqa: E402

PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PLACED = ("PLACED", "FIXED", "COVER")

DUMP_TCL = """
read_db {odb}
write_def {def_file}
set out [open {lef_file} w]
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    puts $out "MACRO [$master getName]"
    puts $out "  CLASS [string map {{_ " "}} [$master getType]] ;"
    puts $out "END [$master getName]"
  }}
}}
close $out
"""


class InputError(Exception):
    pass


def statements(lines, start, end_word):
    """Tokens of each statement from the line after start up to END end_word."""
    tokens = []
    index = start + 1
    while index < len(lines):
        words = lines[index].split()
        if words[:2] == ["END", end_word]:
            break
        tokens.extend(words)
        index += 1
    else:
        raise InputError("no END %s" % end_word)
    found = []
    current = []
    for token in tokens:
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise InputError("%s statement without ';': %s" % (end_word, " ".join(current[:6])))
    return found, index


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"units": None, "die": None, "components": {}, "pins": {}}
    seen = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] == "UNITS":
            design["units"] = " ".join(words)
        elif words[0] == "DIEAREA":
            design["die"] = " ".join(words)
        elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3 and words[2] == ";":
            section = words[0]
            if not words[1].isdigit():
                raise InputError("%s: bad %s count %s" % (path, section, words[1]))
            found, index = statements(lines, index, section)
            if len(found) != int(words[1]):
                raise InputError("%s: %s says %s, holds %d" % (path, section, words[1], len(found)))
            for tokens in found:
                if section == "COMPONENTS":
                    name, entry = component(path, tokens)
                    design["components"][name] = entry
                else:
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise InputError("%s: unreadable pin: %s" % (path, " ".join(tokens[:6])))
                    design["pins"][tokens[1]] = " ".join(pin_shape(tokens))
            seen.add(section)
        index += 1
    for part in ("COMPONENTS", "PINS"):
        if part not in seen:
            raise InputError("%s: no %s section" % (path, part))
    if design["die"] is None or design["units"] is None:
        raise InputError("%s: no DIEAREA or UNITS" % path)
    return design


def component(path, tokens):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] == "+":
        raise InputError("%s: unreadable component: %s" % (path, " ".join(tokens[:6])))
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens[3:], 3):
        if token in PLACED:
            where = tokens[index + 1:index + 5]
            if len(where) != 4 or where[0] != "(" or where[3] != ")":
                raise InputError("%s: unreadable placement of %s" % (path, name))
            place = (token, int(where[1]), int(where[2]), tokens[index + 5])
    return name, (master, place)


# Repair may buffer a port and rename the net behind it, which leaves the
# pin itself as it was.
def pin_shape(tokens):
    kept = []
    skip = 0
    for index, token in enumerate(tokens):
        if skip:
            skip -= 1
        elif token == "NET" and index > 0 and tokens[index - 1] == "+":
            kept.pop()
            skip = 1
        else:
            kept.append(token)
    return kept


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master is not None:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["END"] and words[1:] == [master]:
                    master = None
    return classes


def load(path, lefs, scratch, label):
    if path.endswith(".odb"):
        stem = os.path.join(scratch, label)
        script = stem + ".tcl"
        with open(script, "w") as handle:
            handle.write(DUMP_TCL.format(odb=path, def_file=stem + ".def", lef_file=stem + ".lef"))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(stem + ".lef"):
            raise InputError("openroad could not read %s:\n%s" % (path, result.stdout[-2000:]))
        return read_def(stem + ".def"), read_classes([stem + ".lef"])
    if path.endswith(".def"):
        if not lefs:
            raise InputError("%s: a DEF needs --lef for the cell classes" % path)
        return read_def(path), read_classes(lefs)
    raise InputError("%s: neither .odb nor .def" % path)


def kind(classes, master):
    if master not in classes:
        raise InputError("no LEF class for %s" % master)
    cls = classes[master]
    if cls == "BLOCK":
        return "macro"
    if cls.startswith(PHYSICAL_ONLY):
        return "physical"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="frozen database (.odb, or .def with --lef)")
    parser.add_argument("final", help="database after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' classes, for DEF input")
    parser.add_argument("--changes", help="file for the list of changed instances")
    parser.add_argument("--minimum", type=float, default=85.0, help="least share kept, in percent")
    args = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as scratch:
            start, start_classes = load(args.start, args.lef, scratch, "start")
            final, final_classes = load(args.final, args.lef, scratch, "final")
        failures = compare(start, start_classes, final, final_classes, args)
    except (InputError, OSError, ValueError) as error:
        print("frozen_share: cannot compare: %s" % error)
        sys.exit(2)
    for failure in failures:
        print("frozen_share: FAIL %s" % failure)
    print("frozen_share: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


def compare(start, start_classes, final, final_classes, args):
    failures = []
    if start["units"] != final["units"]:
        raise InputError("units differ: %s, %s" % (start["units"], final["units"]))

    # STANDARD CELLS
    changes = []
    kept = 0
    counted = 0
    for name, (master, place) in sorted(start["components"].items()):
        if kind(start_classes, master) != "cell":
            continue
        counted += 1
        after = final["components"].get(name)
        if after is None:
            changes.append((name, "removed", master, "-", place, None))
        elif after[0] != master and after[1] != place:
            changes.append((name, "resized,moved", master, after[0], place, after[1]))
        elif after[0] != master:
            changes.append((name, "resized", master, after[0], place, after[1]))
        elif after[1] != place:
            changes.append((name, "moved", master, master, place, after[1]))
        else:
            kept += 1
    for name, (master, place) in sorted(final["components"].items()):
        if name not in start["components"] and kind(final_classes, master) == "cell":
            changes.append((name, "added", "-", master, None, place))
    if counted == 0:
        raise InputError("the start holds no standard cell")
    share = 100.0 * kept / counted
    tally = {}
    for change in changes:
        tally[change[1]] = tally.get(change[1], 0) + 1
    print("frozen_share: %d of %d standard cells kept (%.2f%%); %s" % (
        kept, counted, share, ", ".join("%s %d" % item for item in sorted(tally.items())) or "no change"))
    if share < args.minimum:
        failures.append("%.2f%% of the standard cells kept, under %.1f%%" % (share, args.minimum))

    if args.changes:
        with open(args.changes, "w") as handle:
            handle.write("instance\tchange\tstart_master\tfinal_master\tstart_place\tfinal_place\n")
            for name, change, before, after, place, new_place in changes:
                handle.write("%s\t%s\t%s\t%s\t%s\t%s\n" % (
                    name, change, before, after, where(place), where(new_place)))

    # BANNED CELLS
    banned = sorted(name for name, (master, _) in final["components"].items() if master in BANNED)
    print("frozen_share: %d banned cells in the final" % len(banned))
    for name in banned[:20]:
        failures.append("banned cell %s (%s)" % (name, final["components"][name][0]))
    if len(banned) > 20:
        failures.append("and %d more banned cells" % (len(banned) - 20))

    # MACROS
    macros = [name for name, (master, _) in start["components"].items() if kind(start_classes, master) == "macro"]
    for name in sorted(macros):
        if final["components"].get(name) != start["components"][name]:
            failures.append("macro %s changed: %s, now %s" % (
                name, start["components"][name], final["components"].get(name)))
    for name, (master, _) in final["components"].items():
        if name not in start["components"] and kind(final_classes, master) == "macro":
            failures.append("macro %s added" % name)
    print("frozen_share: %d macros compared" % len(macros))

    # PINS AND OUTLINE
    for name in sorted(set(start["pins"]) | set(final["pins"])):
        if start["pins"].get(name) != final["pins"].get(name):
            failures.append("pin %s changed: %s, now %s" % (name, start["pins"].get(name), final["pins"].get(name)))
    print("frozen_share: %d pins compared" % len(start["pins"]))
    if start["die"] != final["die"]:
        failures.append("die area changed: %s, now %s" % (start["die"], final["die"]))
    return failures


def where(place):
    if place is None:
        return "-"
    return "%s %d %d %s" % place


if __name__ == "__main__":
    main()
