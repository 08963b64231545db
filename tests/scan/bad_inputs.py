#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
SCRIPT = os.path.join(ROOT, "scripts/scan_shift.py")

specification = importlib.util.spec_from_file_location("scan_shift", SCRIPT)
scan_shift = importlib.util.module_from_spec(specification)
specification.loader.exec_module(scan_shift)


def reconnect(text, inst, pin, connection=None):
    start = re.search(r"\s" + re.escape(inst) + r"\s+\(", text)
    if not start:
        raise RuntimeError(f"instance {inst} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise RuntimeError(f"{inst} has no {pin} connection")
    old = match.group(1)
    if connection is not None:
        statement = statement[:match.start(1)] + connection + statement[match.end(1):]
        text = text[:start.start()] + statement + text[end:]
    return text, old


# CASES
# Each case breaks one scan connection in a copy of the netlist and names
# the failure that the shift script must report.
def broken_link(text, chains):
    inst = chains[3]["members"][100]
    text, _ = reconnect(text, inst, "SCD", "1'b0")
    return text, "chain 3 breaks after"


def swapped_links(text, chains):
    first = chains[2]["members"][50]
    second = chains[5]["members"][60]
    text, first_net = reconnect(text, first, "SCD")
    text, second_net = reconnect(text, second, "SCD", first_net)
    text, _ = reconnect(text, first, "SCD", second_net)
    return text, "chain 2 from scan_in[2] ends at scan_out[5]"


def link_loop(text, chains):
    first = chains[1]["members"][20]
    second = chains[1]["members"][21]
    text, first_net = reconnect(text, first, "SCD")
    text, second_net = reconnect(text, second, "SCD", first_net)
    text, _ = reconnect(text, first, "SCD", second_net)
    return text, "1 flip-flop is on no chain"


# The chain still traces, so only the simulation can find this one.
def scan_enable_low(text, chains):
    inst = chains[6]["members"][200]
    text, _ = reconnect(text, inst, "SCE", "1'b0")
    return text, "CHAIN 6 FAIL"


def unreadable_statement(text, chains):
    text = text.replace("\nendmodule", "\n always @(posedge clk) ;\nendmodule", 1)
    return text, "netlist: unknown statement"


# An inverter inside a chain is legal, so this copy must pass with the
# chain's output compared inverted.
def inverted_link(text, chains):
    inst = chains[4]["members"][300]
    text, old = reconnect(text, inst, "SCD", "scan_inverted")
    text = text.replace("\n wire ", "\n wire scan_inverted;\n wire ", 1)
    cell = f" sg13g2_inv_1 scan_test_inverter (.A({old}), .Y(scan_inverted));\nendmodule"
    return text.replace("\nendmodule", "\n" + cell, 1), "SCAN SHIFT PASS"


CASES = {
    "broken_link": broken_link,
    "swapped_links": swapped_links,
    "link_loop": link_loop,
    "unreadable_statement": unreadable_statement,
    "scan_enable_low": scan_enable_low,
    "inverted_link": inverted_link,
}


def main():
    parser = argparse.ArgumentParser(description="Bad-input cases of the scan shift simulation")
    parser.add_argument("design", help="OpenDB database (.odb) or flat Verilog netlist whose chains pass")
    parser.add_argument("--out", default="build/scan_shift_bad")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = args.design
    if netlist.endswith(".odb"):
        netlist = scan_shift.write_netlist(os.path.abspath(netlist), args.out)
    model_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    directions = scan_shift.kit_directions(open(model_path).read())
    chains = scan_shift.Tracer(scan_shift.Netlist(netlist, directions)).trace()
    good = open(netlist).read()

    passed = 0
    failed = 0
    for name, case in CASES.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        text, expected = case(good, chains)
        bad = os.path.join(folder, "netlist.v")
        with open(bad, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, bad, "--out", folder],
                                capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("SCAN SHIFT")]
        should_pass = expected == "SCAN SHIFT PASS"
        if (result.returncode == 0) == should_pass and expected in result.stdout and verdict:
            print(f"{name}: {'passes' if should_pass else 'fails'} as expected: {verdict[-1]}")
            passed += 1
        else:
            print(f"{name}: MISSED, exit {result.returncode}, expected '{expected}', got {verdict}")
            failed += 1
    print(f"scan shift cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
