#!/usr/bin/env python3

import argparse
import json
import re
import sys

WRAPPERS = ("u_stat_a", "u_stat_b")
REGISTER = "pin_addr"
MACRO = "u_macro"
MACRO_PIN = "A_ADDR"
WIDTH = 8
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}


class CheckError(Exception):
    pass


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position):
    # A group is a list of (name, arguments, value or subgroups).
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            statements.append((name, None, " ".join(value)))
            position += 1
            continue
        if tokens[position] != "(":
            raise CheckError(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = liberty_group(tokens, position + 1)
            statements.append((name, arguments, body))
            position += 1
        else:
            statements.append((name, arguments, None))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return statements, position


def read_liberty(path):
    try:
        with open(path) as handle:
            tokens = liberty_tokens(handle.read())
        top, _ = liberty_group(tokens, 0)
    except (OSError, IndexError) as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    libraries = [body for name, _, body in top if name == "library" and body]
    if not libraries:
        raise CheckError(f"no library group in {path}")
    cells = {}
    for name, arguments, body in libraries[0]:
        if name != "cell" or not body:
            continue
        cell = {"inputs": [], "outputs": {}, "ff": None, "sequential": False}
        for key, values, content in body:
            if key == "pin" and content is not None:
                attributes = {k: v for k, _, v in content if isinstance(v, str)}
                if attributes.get("direction") == "input":
                    cell["inputs"].append(values[0])
                elif attributes.get("direction") == "output":
                    cell["outputs"][values[0]] = attributes.get("function")
            elif key == "ff" and content is not None:
                cell["ff"] = dict({k: v for k, _, v in content if isinstance(v, str)}, state=values[0])
                cell["sequential"] = True
            elif key in ("latch", "statetable", "clock_gating_integrated_cell", "state_function"):
                cell["sequential"] = True
        if any(function is None for function in cell["outputs"].values()):
            cell["sequential"] = True
        cells[arguments[0]] = cell
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


# BOOLEAN FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise CheckError(f"unparsed Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = negation()
        while peek() == "^":
            take()
            node = ("xor", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        token = take() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def single_input_kind(function):
    # "buffer" or "inverter" for a function of one pin, else None.
    node = parse_function(function)
    pins = pins_of(node)
    if len(pins) != 1:
        return None, None
    pin = pins.pop()
    table = (evaluate(node, {pin: 0}), evaluate(node, {pin: 1}))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(table), pin


# NETLIST
class Netlist:
    def __init__(self, path, top, library):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist JSON {path}: {error}")
        if top not in design.get("modules", {}):
            raise CheckError(f"no module {top} in {path}")
        module = design["modules"][top]
        self.library = library
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.names = {}
        self.labels = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or (net.get("hide_name") == 0 and self.names[bit][1])):
                    number = offset + (width - 1 - index if net.get("upto") else index)
                    label = name if width == 1 else f"{name}[{number}]"
                    self.names[bit] = (label, net.get("hide_name", 0))
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drive(bit, ("port", name, index))
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction in ("output", "inout"):
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.drive(bit, ("cell", name, pin, index))

    def drive(self, bit, source):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f"net {self.name(bit)} has two drivers")
        self.driver[bit] = source

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.names.get(bit, (f"net{bit}", 1))[0]

    def source(self, bit):
        if bit in ("0", "1"):
            return ("constant", int(bit))
        if not isinstance(bit, int):
            raise CheckError(f"undriven value {bit} in the netlist")
        if bit not in self.driver:
            raise CheckError(f"net {self.name(bit)} has no driver")
        return self.driver[bit]

    def kind(self, cell_name):
        return self.library.get(self.cells[cell_name]["type"])

    def one_bit(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{cell_name} pin {pin} is not connected")
        return bits[0]

    def chain(self, bit, allow_inverters):
        # Walk back through buffers (and inverters if allowed) to the first
        # other driver, with the count of cells passed and of inversions.
        cells, inversions = 0, 0
        while True:
            source = self.source(bit)
            if source[0] != "cell":
                return source, cells, inversions
            cell = self.kind(source[1])
            if cell is None or cell["sequential"] or len(cell["outputs"]) != 1:
                return source, cells, inversions
            kind, pin = single_input_kind(cell["outputs"][source[2]])
            if kind is None or (kind == "inverter" and not allow_inverters):
                return source, cells, inversions
            cells += 1
            inversions += kind == "inverter"
            bit = self.one_bit(source[1], pin)
            if cells > 10000:
                raise CheckError(f"buffer loop through {source[1]}")


def describe(netlist, source):
    if source[0] == "port":
        return f"port {source[1]}" + (f"[{source[2]}]" if len(netlist.ports[source[1]]["bits"]) > 1 else "")
    if source[0] == "constant":
        return f"constant {source[1]}"
    return f"{netlist.cells[source[1]]['type']} {source[1]} pin {source[2]}"


# TWIN REGISTERS
def find_registers(netlist):
    pattern = re.compile(r"^(%s)/%s\[(\d+)\]($|\$)" % ("|".join(WRAPPERS), REGISTER))
    found = {}
    for name, cell in netlist.cells.items():
        match = pattern.match(name)
        if not match:
            continue
        kind = netlist.kind(name)
        if kind is None or kind["ff"] is None:
            continue
        key = (match.group(1), int(match.group(2)))
        if key in found:
            raise CheckError(f"two registers for {key[0]}/{REGISTER}[{key[1]}]: {found[key]} and {name}")
        found[key] = name
    for wrapper in WRAPPERS:
        for index in range(WIDTH):
            if (wrapper, index) not in found:
                raise CheckError(f"register {wrapper}/{REGISTER}[{index}] missing from the netlist")
    return found


def output_pin(netlist, register):
    kind = netlist.kind(register)
    for pin, function in kind["outputs"].items():
        if function.strip() == kind["ff"]["state"]:
            return pin
    raise CheckError(f"{register} has no true output of its state")


def clock_of(netlist, register):
    kind = netlist.kind(register)
    node = parse_function(kind["ff"].get("clocked_on", ""))
    inversions = 0
    while node[0] == "not":
        node, inversions = node[1], inversions + 1
    if node[0] != "pin":
        raise CheckError(f"{register}: clock '{kind['ff']['clocked_on']}' is not a single pin")
    source, cells, more = netlist.chain(netlist.one_bit(register, node[1]), True)
    return source, cells, (inversions + more) % 2


def address_path(netlist, wrapper, index, registers):
    macro = f"{wrapper}/{MACRO}"
    if macro not in netlist.cells:
        raise CheckError(f"macro {macro} missing from the netlist")
    bits = netlist.cells[macro]["connections"].get(MACRO_PIN, [])
    if len(bits) != WIDTH:
        raise CheckError(f"{macro} {MACRO_PIN} has {len(bits)} bits, expected {WIDTH}")
    source, cells, _ = netlist.chain(bits[index], False)
    register = registers[(wrapper, index)]
    if source[0] != "cell" or source[1] != register or source[2] != output_pin(netlist, register):
        raise CheckError(f"{macro} {MACRO_PIN}[{index}] is driven by {describe(netlist, source)} after "
                         f"{cells} buffers, not by {register}")
    return cells


# NEXT-STATE CONE
def cone(netlist, registers):
    cells, inputs, stack = set(), set(), []
    for register in registers:
        clock_pins = pins_of(parse_function(netlist.kind(register)["ff"]["clocked_on"]))
        for pin, bits in netlist.cells[register]["connections"].items():
            if netlist.cells[register]["port_directions"][pin] == "input" and pin not in clock_pins:
                stack.extend(bits)
    while stack:
        bit = stack.pop()
        source = netlist.source(bit)
        if source[0] == "constant":
            continue
        if source[0] == "cell" and source[1] in registers:
            continue
        if source[0] == "cell":
            kind = netlist.kind(source[1])
            if kind is not None and not kind["sequential"]:
                if source[1] not in cells:
                    cells.add(source[1])
                    for pin in kind["inputs"]:
                        bits = netlist.cells[source[1]]["connections"].get(pin)
                        if not bits:
                            raise CheckError(f"{source[1]} input {pin} is not connected")
                        stack.extend(bits)
                continue
        inputs.add(bit)
    return cells, inputs


def verilog_name(netlist, bit):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    if bit not in netlist.labels:
        label = netlist.name(bit).replace(" ", "_")
        if label in netlist.labels.values():
            label = f"{label}#{bit}"
        netlist.labels[bit] = label
    return "\\" + netlist.labels[bit] + " "


def write_miter(netlist, registers, path):
    pairs = [(registers[(WRAPPERS[0], i)], registers[(WRAPPERS[1], i)]) for i in range(WIDTH)]
    flat = [register for pair in pairs for register in pair]
    cells, inputs = cone(netlist, set(flat))
    lines = ["module twins_miter (clock, q_a, q_b, cut);",
             "  input clock;",
             f"  output [{WIDTH - 1}:0] q_a;",
             f"  output [{WIDTH - 1}:0] q_b;"]
    free = sorted(bit for bit in inputs if netlist.source(bit)[0] != "port"
                  or netlist.source(bit)[1] not in FUNCTIONAL)
    lines.append(f"  input [{max(len(free), 1) - 1}:0] cut;")
    wires = set()
    for name in sorted(cells | set(flat)):
        for bits in netlist.cells[name]["connections"].values():
            wires.update(bit for bit in bits if isinstance(bit, int))
    for bit in sorted(wires | inputs):
        lines.append(f"  wire {verilog_name(netlist, bit)};")

    # FUNCTIONAL MODE
    for bit in sorted(inputs - set(free)):
        port = netlist.source(bit)[1]
        lines.append(f"  assign {verilog_name(netlist, bit)} = 1'b{FUNCTIONAL[port]};")
    for index, bit in enumerate(free):
        lines.append(f"  assign {verilog_name(netlist, bit)} = cut[{index}];")

    # CONE AND REGISTERS
    for name in sorted(cells | set(flat)):
        cell = netlist.cells[name]
        connections = []
        for pin, bits in cell["connections"].items():
            if name in flat and pin in pins_of(parse_function(netlist.kind(name)["ff"]["clocked_on"])):
                connections.append(f".{pin}(clock)")
            elif len(bits) == 1:
                connections.append(f".{pin}({verilog_name(netlist, bits[0])})")
            else:
                raise CheckError(f"{name} pin {pin} has {len(bits)} bits")
        lines.append(f"  {cell['type']} \\{name} ({', '.join(connections)});")
    for index, (first, second) in enumerate(pairs):
        lines.append(f"  assign q_a[{index}] = {verilog_name(netlist, netlist.one_bit(first, output_pin(netlist, first)))};")
        lines.append(f"  assign q_b[{index}] = {verilog_name(netlist, netlist.one_bit(second, output_pin(netlist, second)))};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(cells), len(free), len(inputs) - len(free)


def main():
    parser = argparse.ArgumentParser(description="Structure of the two statistics address-pin register copies")
    parser.add_argument("netlist_json")
    parser.add_argument("liberty")
    parser.add_argument("miter")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        netlist = Netlist(args.netlist_json, "ane_top", library)
        registers = find_registers(netlist)
        failures = 0

        # CLOCKS AND MACRO PINS
        for index in range(WIDTH):
            first, second = registers[(WRAPPERS[0], index)], registers[(WRAPPERS[1], index)]
            clock_first, clock_second = clock_of(netlist, first), clock_of(netlist, second)
            if clock_first[0] != clock_second[0] or clock_first[2] != clock_second[2]:
                print(f"twins: FAIL bit {index} clock: {first} from {describe(netlist, clock_first[0])} "
                      f"({'falling' if clock_first[2] else 'rising'}), {second} from "
                      f"{describe(netlist, clock_second[0])} ({'falling' if clock_second[2] else 'rising'})")
                failures += 1
            else:
                edge = "falling" if clock_first[2] else "rising"
                print(f"twins: bit {index} clock: both from {describe(netlist, clock_first[0])}, {edge} edge, "
                      f"through {clock_first[1]} and {clock_second[1]} tree cells")
            try:
                counts = [address_path(netlist, wrapper, index, registers) for wrapper in WRAPPERS]
                print(f"twins: bit {index} macro pin: {WRAPPERS[0]}/{MACRO} {MACRO_PIN}[{index}] through "
                      f"{counts[0]} buffers from {first}, {WRAPPERS[1]}/{MACRO} through {counts[1]} from {second}")
            except CheckError as error:
                print(f"twins: FAIL bit {index} macro pin: {error}")
                failures += 1

        # MITER
        cells, free, held = write_miter(netlist, registers, args.miter)
        print(f"twins: next-state cone of {2 * WIDTH} registers: {cells} cells, {free} free inputs, "
              f"{held} inputs held for functional mode")
    except CheckError as error:
        print(f"twins: FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
