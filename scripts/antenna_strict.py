#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

VALUE = re.compile(r"^\[#(\w+)\] float: ([-+0-9.eE]+)$")
RULE = re.compile(r"^'?Ant\.[a-z]_\w+'?$")


def fail(message):
    print(f"antenna strict: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    # DECK RUN
    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if "Executing rule Ant.i" not in log:
        fail(f"the deck did not reach its last rule (see {args.log})")
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        fail(f"{args.report} is not a marker database")

    # RATIOS
    # Each marker is a gate, with the ratios of its net as values. Markers
    # of the cumulative metal rules carry sum_* values; the worst value of a
    # marker is its ratio.
    gates = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip()
        if not RULE.match(rule):
            fail(f"marker of an unknown rule {rule!r}")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith("polygon: ") or value.startswith("box: ")]
        tagged = [VALUE.match(value) for value in values if value.startswith("[#")]
        ratios = [float(match.group(2)) for match in tagged
                  if match and (match.group(1).endswith("_ratio") or match.group(1).startswith("sum_"))]
        if len(shapes) != 1 or not ratios or not all(tagged):
            fail(f"marker of {rule} without one gate and its ratios: {values[:3]}")
        worst = max(ratios)
        gate = shapes[0]
        rules, ratio = gates.get(gate, (set(), 0.0))
        gates[gate] = (rules | {rule.strip("'")}, max(ratio, worst))

    # VERDICT
    over = 0
    for gate, (rules, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        state = "over the limit" if ratio > args.limit else "within the limit"
        print(f"antenna strict: {gate} ratio {ratio:.2f} ({', '.join(sorted(rules))}), {state}")
        over += ratio > args.limit
    print(f"antenna strict: {len(gates)} gates marked, {over} above a ratio of {args.limit:g}")
    if over:
        fail(f"{over} gates above a ratio of {args.limit:g}")
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
