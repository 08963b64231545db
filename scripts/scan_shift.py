#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHAINS = 8
FLOP = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


class ScanError(Exception):
    pass


# NETLIST READER
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    if text[position:].strip():
        raise ScanError(f"netlist: cannot read text at '{text[position:position + 40]}'")
    return tokens


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.directions = directions
        tokens = tokenize(open(path).read())
        statements = []
        current = []
        for token in tokens:
            if token == ("name", "endmodule"):
                if current:
                    raise ScanError(f"netlist: unterminated statement before endmodule: {current[:6]}")
                statements.append([token])
            elif token == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise ScanError("netlist: text after the last statement")
        modules = [s for s in statements if s and s[0] == ("name", "module")]
        if len(modules) != 1:
            raise ScanError(f"netlist: expected one flat module, found {len(modules)}")
        for statement in statements:
            self.read_statement(statement)

    def read_statement(self, tokens):
        keyword = tokens[0][1]
        if keyword in ("module", "endmodule"):
            return
        if keyword in ("input", "output", "inout", "wire"):
            self.read_declaration(keyword, tokens[1:])
        elif keyword == "assign":
            equal = tokens.index(("symbol", "="))
            left = self.read_expression(tokens[1:equal])
            right = self.read_expression(tokens[equal + 1:])
            if len(left) != len(right):
                raise ScanError(f"netlist: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.join(target, source)
        elif tokens[0][0] == "name" and len(tokens) > 2 and tokens[1][0] == "name" and tokens[2] == ("symbol", "("):
            self.read_instance(tokens[0][1], tokens[1][1], tokens[2:])
        else:
            raise ScanError(f"netlist: unknown statement '{' '.join(t[1] for t in tokens[:8])}'")

    def read_declaration(self, keyword, tokens):
        msb = lsb = None
        if tokens and tokens[0] == ("symbol", "["):
            msb = int(tokens[1][1])
            lsb = int(tokens[3][1])
            if tokens[2] != ("symbol", ":") or tokens[4] != ("symbol", "]"):
                raise ScanError("netlist: unreadable range in a declaration")
            tokens = tokens[5:]
        for token in tokens:
            if token == ("symbol", ","):
                continue
            if token[0] != "name":
                raise ScanError(f"netlist: unreadable declaration near '{token[1]}'")
            self.widths[token[1]] = (msb, lsb)
            if keyword != "wire":
                self.ports[token[1]] = keyword

    def read_expression(self, tokens):
        bits = []
        if not tokens:
            return bits
        if tokens[0] == ("symbol", "{"):
            if tokens[-1] != ("symbol", "}"):
                raise ScanError("netlist: unclosed concatenation")
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == ("symbol", ",") and depth == 0:
                    bits += self.read_expression(part)
                    part = []
                    continue
                depth += {("symbol", "{"): 1, ("symbol", "}"): -1}.get(token, 0)
                part.append(token)
            return bits + self.read_expression(part)
        if tokens[0][0] == "const":
            size, value = tokens[0][1].split("'")
            return [None] * int(size or 32)
        if tokens[0][0] != "name":
            raise ScanError(f"netlist: unreadable connection '{' '.join(t[1] for t in tokens)}'")
        name = tokens[0][1]
        # A space keeps a bit of an escaped vector apart from an escaped
        # scalar whose name ends in brackets.
        select = name + " " if name.startswith("\\") else name
        if len(tokens) == 1:
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                return [name]
            step = -1 if msb >= lsb else 1
            return [f"{select}[{i}]" for i in range(msb, lsb + step, step)]
        if tokens[1] == ("symbol", "[") and tokens[-1] == ("symbol", "]"):
            if len(tokens) == 4:
                return [f"{select}[{tokens[2][1]}]"]
            if len(tokens) == 6 and tokens[3] == ("symbol", ":"):
                msb = int(tokens[2][1])
                lsb = int(tokens[4][1])
                step = -1 if msb >= lsb else 1
                return [f"{select}[{i}]" for i in range(msb, lsb + step, step)]
        raise ScanError(f"netlist: unreadable connection '{' '.join(t[1] for t in tokens)}'")

    def read_instance(self, cell, name, tokens):
        if tokens[-1] != ("symbol", ")"):
            raise ScanError(f"netlist: instance {name} is not closed")
        self.cells[name] = cell
        pins = {}
        body = tokens[1:-1]
        index = 0
        while index < len(body):
            if body[index] == ("symbol", ","):
                index += 1
                continue
            if body[index] != ("symbol", ".") or body[index + 2] != ("symbol", "("):
                raise ScanError(f"netlist: instance {name} has a connection that is not by name")
            pin = body[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                depth += {("symbol", "("): 1, ("symbol", ")"): -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.read_expression(body[index + 3:end])
            index = end + 1
        if cell.startswith("sg13g2_"):
            if cell not in self.directions:
                raise ScanError(f"netlist: cell {cell} of {name} has no model in the kit")
            single = {}
            for pin, bits in pins.items():
                if pin not in self.directions[cell]:
                    raise ScanError(f"netlist: {name} connects {pin}, which {cell} does not have")
                if len(bits) > 1:
                    raise ScanError(f"netlist: {name}.{pin} carries {len(bits)} bits")
                if bits and bits[0] is not None:
                    single[pin] = bits[0]
            self.pins[name] = single
        elif not cell.startswith("RM_IHPSG13_"):
            raise ScanError(f"netlist: instance {name} of unknown cell {cell}")

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def kit_directions(model):
    directions = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", model, re.S | re.M):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
            for pin in names.split(","):
                pins[pin.strip()] = kind
        directions[match.group(1)] = pins
    if not directions:
        raise ScanError("kit model: no cell modules found")
    return directions


# CHAIN TRACE
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sinks = defaultdict(list)
        self.outputs = {}
        for name, pins in netlist.pins.items():
            directions = netlist.directions[netlist.cells[name]]
            for pin, net in pins.items():
                if directions[pin] == "input":
                    self.sinks[netlist.find(net)].append((name, pin))
        for name, kind in (("scan_in", "input"), ("scan_out", "output")):
            if netlist.ports.get(name) != kind or netlist.widths[name] != (CHAINS - 1, 0):
                raise ScanError(f"netlist: no {name}[{CHAINS - 1}:0] {kind} port")
        for chain in range(CHAINS):
            self.outputs[netlist.find(f"scan_out[{chain}]")] = chain

    def output_net(self, name, pin):
        net = self.netlist.pins[name].get(pin)
        return None if net is None else self.netlist.find(net)

    # A scan net can pass through buffers, inverters and the lockup latch
    # before the next scan data pin or scan_out port.
    def next_elements(self, start):
        found = []
        stack = [(net, inverted, None) for net, inverted in start]
        came_from = {}
        while stack:
            net, inverted, step = stack.pop()
            if net is None or net in came_from:
                continue
            came_from[net] = step
            path = self.path(came_from, net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], inverted, path))
            for name, pin in self.sinks.get(net, []):
                cell = self.netlist.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inverted, path))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.output_net(name, "X"), inverted, (net, name)))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.output_net(name, "Y"), not inverted, (net, name)))
                elif LATCH.match(cell) and pin == "D":
                    stack.append((self.output_net(name, "Q"), inverted, (net, name)))
                    stack.append((self.output_net(name, "Q_N"), not inverted, (net, name)))
        return found

    @staticmethod
    def path(came_from, net):
        cells = []
        while came_from[net] is not None:
            net, name = came_from[net]
            cells.append(name)
        return cells

    def trace(self):
        owner = {}
        chains = []
        for chain in range(CHAINS):
            port = f"scan_in[{chain}]"
            if self.netlist.find(port) not in self.sinks:
                raise ScanError(f"chain {chain}: {port} drives nothing")
            start = [(self.netlist.find(port), False)]
            previous = port
            members = []
            passed = []
            while True:
                found = self.next_elements(start)
                if not found:
                    raise ScanError(f"chain {chain} breaks after {previous} (position {len(members)})")
                if len(found) > 1:
                    targets = ", ".join(str(item[1]) for item in found[:4])
                    raise ScanError(f"chain {chain} forks after {previous}: {targets}")
                kind, target, inverted, path = found[0]
                passed += path
                if kind == "port":
                    if target != chain:
                        raise ScanError(f"chain {chain} from scan_in[{chain}] ends at scan_out[{target}]")
                    break
                if target in owner:
                    raise ScanError(f"chain {chain} reaches {target} a second time (first on chain {owner[target]})")
                owner[target] = chain
                members.append(target)
                previous = target
                start = [(self.output_net(target, "Q"), inverted), (self.output_net(target, "Q_N"), not inverted)]
            if not members:
                raise ScanError(f"chain {chain} holds no flip-flop")
            latches = [name for name in passed if LATCH.match(self.netlist.cells[name])]
            chains.append({"members": members, "inverted": inverted, "latches": latches,
                           "buffers": len(passed) - len(latches)})
        flops = [name for name, cell in self.netlist.cells.items() if FLOP.match(cell)]
        unchained = [name for name in flops if name not in owner]
        if unchained:
            count = f"{len(unchained)} flip-flops are" if len(unchained) > 1 else "1 flip-flop is"
            raise ScanError(f"{count} on no chain, for example {unchained[0]}")
        return chains


# SIMULATION MODELS
# The kit's flip-flops change Q in the same time step as their clock, so a
# flop behind more clock buffers than its scan source samples the new value.
# A run-time copy of the cell models delays every flip-flop output instead.
def delayed_cells(model, delay_ns):
    changed = 0

    def delay_outputs(match):
        nonlocal changed
        if not FLOP.match(match.group(1)):
            return match.group(0)
        text, count = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #({delay_ns}) (\1,", match.group(0))
        changed += count
        return text

    text = re.sub(r"^module\s+(\w+).*?^endmodule", delay_outputs, model, flags=re.S | re.M)
    if changed == 0:
        raise ScanError("kit model: no flip-flop output found to delay")
    return text


def write_netlist(database, out):
    netlist = os.path.join(out, "netlist.v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\nexit\n")
    log = os.path.join(out, "write_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise ScanError(f"openroad could not write the netlist (see {log})")
    return netlist


def simulate(netlist, chains, out, args, cells):
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    udp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")
    models = [os.path.join(sram, f"{name}.v") for name in
              ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
               "RM_IHPSG13_1P_core_behavioral_bm_bist")]
    bench = os.path.join(ROOT, "tests/scan/ane_scan_tb.sv")
    binary = os.path.join(out, "scan.vvp")
    compile_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "ane_scan_tb", udp, cells] + models + [netlist, bench]
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise ScanError(f"iverilog failed (see {compile_log})")

    cycles = max(len(chain["members"]) for chain in chains) + args.extra
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    for index, chain in enumerate(chains):
        plusargs.append(f"+length{index}={len(chain['members'])}")
        plusargs.append(f"+invert{index}={int(chain['inverted'])}")
    sim_log = os.path.join(out, "sim.log")
    try:
        with open(sim_log, "w") as handle:
            subprocess.run(["vvp", "-n", binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation passed its time-out of {args.timeout} s (see {sim_log})")
    lines = open(sim_log).read().splitlines()
    passed = [line for line in lines if line.startswith("CHAIN ") and line.endswith(" PASS")]
    failed = [line for line in lines if line.startswith("CHAIN ") and " FAIL" in line]
    for line in failed:
        print(line)
    if failed or len(passed) != CHAINS or "SHIFT DONE" not in lines:
        raise ScanError(f"{len(failed)} of {CHAINS} chains fail and {len(passed)} pass (see {sim_log})")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain in a netlist or database")
    parser.add_argument("design", help="OpenDB database (.odb) or flat Verilog netlist")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--q-delay", type=float, default=0.1, help="flip-flop clock-to-Q delay in ns")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and skip the simulation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    try:
        if not os.path.exists(args.design):
            raise ScanError(f"{args.design} does not exist")
        netlist = args.design
        if args.design.endswith(".odb"):
            netlist = write_netlist(os.path.abspath(args.design), args.out)
        if "PDK_ROOT" not in os.environ:
            raise ScanError("PDK_ROOT is not set")
        model_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
        model = open(model_path).read()

        chains = Tracer(Netlist(netlist, kit_directions(model))).trace()
        for index, chain in enumerate(chains):
            members = chain["members"]
            latches = ", through " + ", ".join(chain["latches"]) if chain["latches"] else ""
            first = members[0].lstrip("\\")
            last = members[-1].lstrip("\\")
            print(f"chain {index}: {len(members)} flip-flops and {chain['buffers']} buffers, {first} to {last}{latches}")
        lengths = " ".join(str(len(chain["members"])) for chain in chains)
        traced = time.time()
        print(f"trace took {traced - started:.0f} s")
        if args.trace_only:
            print(f"SCAN TRACE PASS: {CHAINS} chains, lengths {lengths}")
            return 0

        cells = os.path.join(args.out, "sg13g2_stdcell_delayed.v")
        with open(cells, "w") as handle:
            handle.write(delayed_cells(model, args.q_delay))
        cycles = simulate(os.path.abspath(netlist), chains, args.out, args, cells)
        print(f"simulation of {cycles} shift cycles took {time.time() - traced:.0f} s")
    except ScanError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"SCAN SHIFT FAIL: {error.cmd[0]} passed its time-out of {error.timeout} s")
        return 1
    except OSError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
