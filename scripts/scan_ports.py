#!/usr/bin/env python3
"""Scan ports of the routed netlists"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
DIRECTIONS = ("input", "output", "inout")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
SHOWN = 10


def say(message):
    print(f"scan_ports: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            stop(f"cannot read {path}: {error.strerror}")
        self.items = []
        self.stray = None
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.stray = match.group()
                self.items.append((self.stray, match.start()))
                break
            value = match.group()
            if kind == "escaped" and SIMPLE_NAME.fullmatch(value[1:]):
                value = value[1:]
            self.items.append((value, match.start()))
        self.pos = 0

    def line(self):
        index = min(self.pos, len(self.items) - 1)
        offset = self.items[index][1] if index >= 0 else 0
        return self.text.count("\n", 0, offset) + 1

    def peek(self, ahead=0):
        index = self.pos + ahead
        return self.items[index][0] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError("unexpected end of file")
        if expected is not None and token != expected:
            raise ParseError(f"expected '{expected}', found '{token}'")
        self.pos += 1
        return token

    def name(self):
        token = self.take()
        if not (SIMPLE_NAME.fullmatch(token) or token.startswith("\\")):
            raise ParseError(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ParseError(f"expected a number, found '{token}'")
        return int(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is None:
            select = self.ranges.get(name)
        if select is None:
            return [name]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.port_order if self.ports[port] == direction for bit in self.bits(port)]


def constant_bits(token):
    size, value = token.split("'")
    width = int(size) if size else 32
    return [f"'{value.lstrip('sS')[0]}"] * width


def read_range(tokens):
    tokens.take("[")
    msb = tokens.number()
    tokens.take(":")
    lsb = tokens.number()
    tokens.take("]")
    return msb, lsb


def read_expression(module, tokens):
    """Return the bits of an expression, MSB first."""
    token = tokens.peek()
    if token == "{":
        tokens.take()
        if (tokens.peek() or "").isdigit() and tokens.peek(1) == "{":
            count = tokens.number()
            inner = read_expression(module, tokens)
            tokens.take("}")
            return inner * count
        bits = read_expression(module, tokens)
        while tokens.peek() == ",":
            tokens.take()
            bits += read_expression(module, tokens)
        tokens.take("}")
        return bits
    if token is not None and "'" in token:
        return constant_bits(tokens.take())
    name = tokens.name()
    if tokens.peek() != "[":
        return module.bits(name)
    tokens.take("[")
    msb = tokens.number()
    if tokens.peek() == ":":
        tokens.take()
        lsb = tokens.number()
        tokens.take("]")
        return module.bits(name, (msb, lsb))
    tokens.take("]")
    return [f"{name}[{msb}]"]


def read_statement(module, tokens):
    keyword = tokens.peek()
    if keyword in DIRECTIONS or keyword == "wire":
        tokens.take()
        select = read_range(tokens) if tokens.peek() == "[" else None
        while True:
            name = tokens.name()
            if select is not None:
                module.ranges[name] = select
            if keyword != "wire":
                module.ports[name] = keyword
            separator = tokens.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"expected ',' or ';', found '{separator}'")
    if keyword == "assign":
        tokens.take()
        left = read_expression(module, tokens)
        tokens.take("=")
        right = read_expression(module, tokens)
        tokens.take(";")
        if len(left) != len(right):
            raise ParseError(f"assign of {len(right)} bits to {len(left)} bits")
        module.assigns += zip(left, right)
        return

    # Cell instance with named pins
    cell_type = tokens.name()
    name = tokens.name()
    pins = {}
    tokens.take("(")
    while tokens.peek() != ")":
        if pins:
            tokens.take(",")
        tokens.take(".")
        pin = tokens.name()
        tokens.take("(")
        pins[pin] = [] if tokens.peek() == ")" else read_expression(module, tokens)
        tokens.take(")")
    tokens.take(")")
    tokens.take(";")
    module.cells.append((cell_type, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    say(f"reading {path}")
    tokens = Tokens(path)
    if tokens.stray is not None:
        tokens.pos = len(tokens.items) - 1
        stop(f"{path} line {tokens.line()}: cannot parse, unexpected character '{tokens.stray}'")
    try:
        tokens.take("module")
        module = Module(tokens.name())
        tokens.take("(")
        while tokens.peek() != ")":
            if module.port_order:
                tokens.take(",")
            module.port_order.append(tokens.name())
        tokens.take(")")
        tokens.take(";")
        while tokens.peek() != "endmodule":
            read_statement(module, tokens)
        tokens.take("endmodule")
        if tokens.peek() is not None:
            raise ParseError(f"'{tokens.peek()}' after endmodule")
    except ParseError as error:
        stop(f"{path} line {tokens.line()}: cannot parse, {error}")
    undeclared = [port for port in module.port_order if port not in module.ports]
    if undeclared:
        stop(f"{path}: port {undeclared[0]} has no direction")
    return module


def read_lef_pins(paths):
    """Return {macro: {pin: (direction, width)}} from LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"missing file {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {})
                elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
                    base, _, index = words[1].partition("[")
                    width = int(index.rstrip("]")) + 1 if index else 1
                    old = macro.get(base, ("", 0))
                    macro[base] = (old[0], max(old[1], width))
                    pin = base
                elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = (words[1].lower(), macro[pin][1])
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return macros


class Graph:
    """Nets of one module, with assigns merged, their drivers and their loads."""

    def __init__(self, module, macros, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        for bit in module.port_bits("input"):
            self.drivers[self.find(bit)].append(("port", bit))
        for bit in module.port_bits("output"):
            self.output_ports[self.find(bit)].append(bit)

        missing = set()
        for index, (cell_type, name, pins) in enumerate(module.cells):
            if cell_type in blocks:
                block = blocks[cell_type].module
                interface = {port: (direction, block.ranges.get(port)) for port, direction in block.ports.items()}
            elif cell_type in macros:
                interface = {pin: (direction, (width - 1, 0) if width > 1 else None)
                             for pin, (direction, width) in macros[cell_type].items()}
            else:
                missing.add(cell_type)
                continue
            for pin, bits in pins.items():
                if pin not in interface:
                    stop(f"{module.name}: {cell_type} has no pin {pin} (instance {name})")
                direction, select = interface[pin]
                if not bits:
                    continue
                indices = [None]
                if select is not None:
                    step = -1 if select[0] >= select[1] else 1
                    indices = list(range(select[0], select[1] + step, step))
                if len(bits) != len(indices):
                    stop(f"{module.name}: {name}.{pin} connects {len(bits)} bits to a {len(indices)}-bit pin")
                for bit, position in zip(bits, indices):
                    if bit.startswith("'"):
                        continue
                    end = (index, pin, position)
                    if direction == "output":
                        self.drivers[self.find(bit)].append(end)
                    else:
                        self.loads[self.find(bit)].append(end)
        if missing:
            stop(f"{module.name}: no LEF or netlist for {', '.join(sorted(missing))}")

    def find(self, net):
        if net.startswith("'"):
            return net
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for visited in path:
            self.parent[visited] = net
        return net

    def driver(self, net):
        """Return the one driver of a net, or a description of why there is none."""
        if net.startswith("'"):
            return ("constant", net)
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            return drivers[0]
        return ("undriven", net) if not drivers else ("multiple", net)

    def cell(self, index):
        return self.module.cells[index]

    def output_net(self, index):
        cell_type, name, pins = self.cell(index)
        return self.find(pins["Y"][0]) if pins.get("Y") else None

    def describe(self, end):
        if end[0] in ("port", "constant", "undriven", "multiple"):
            return {"port": "port", "constant": "constant", "undriven": "undriven net",
                    "multiple": "net with more than one driver"}[end[0]] + f" {end[1]}"
        cell_type, name, pins = self.cell(end[0])
        pin = end[1] if end[2] is None else f"{end[1]}[{end[2]}]"
        return f"{name}/{pin} ({cell_type})"


class Tally:
    def __init__(self):
        self.si_pins = 0
        self.buffers = set()
        self.inverters = set()
        self.partition = False
        self.shared = False

    def add(self, other):
        self.si_pins += other.si_pins
        self.partition = True

    def count(self, graph, index):
        cell_type = graph.cell(index)[0]
        (self.buffers if BUFFER.match(cell_type) else self.inverters).add(index)


class Level:
    def __init__(self, module):
        self.module = module
        self.inputs = {}
        self.outputs = {}
        self.errors = []


def is_repeater(cell_type, pin):
    return pin == "A" and bool(BUFFER.match(cell_type) or INVERTER.match(cell_type))


def forward(graph, net, blocks):
    """Follow a net through buffers and inverters to its loads, which may be SI pins only."""
    tally = Tally()
    errors = []
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in graph.output_ports.get(net, []):
            errors.append(f"reaches the output port {port}")
        for end in graph.loads.get(net, []):
            index, pin, position = end
            cell_type, name, pins = graph.cell(index)
            if SCAN_FLOP.match(cell_type) and pin == "SI":
                tally.si_pins += 1
            elif is_repeater(cell_type, pin):
                tally.count(graph, index)
                output = graph.output_net(index)
                if output is None:
                    errors.append(f"reaches {name} ({cell_type}), whose output is not connected")
                else:
                    frontier.append(output)
            elif cell_type in blocks and pin == SCAN_IN:
                inner = blocks[cell_type].inputs.get(f"{SCAN_IN}[{position}]")
                if inner is None or inner[1]:
                    errors.append(f"enters {name}/{SCAN_IN}[{position}], which fails in {cell_type}")
                else:
                    tally.add(inner[0])
            else:
                errors.append(f"reaches {graph.describe(end)}")
    return tally, errors


def backward(graph, port, blocks):
    """Walk from an output port through buffers and inverters to the scan flop that drives it."""
    tally = Tally()
    errors = []
    side_loads = []
    net = graph.find(port)
    toward = None
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = graph.driver(net)
        cell_type = name = None
        if driver[0] not in ("port", "constant", "undriven", "multiple"):
            cell_type, name, pins = graph.cell(driver[0])

        # End on a scan flop of this level
        # Repair buffers the last flop's output, so its functional loads may
        # sit on any net between the flop and the port. They are that flop's
        # own fan-out and add no path to the port.
        if cell_type and SCAN_FLOP.match(cell_type):
            tally.shared = bool(side_loads)
            return f"{name} ({cell_type})", tally, errors

        # Collect the loads off the chain
        for end in graph.loads.get(net, []):
            if end[0] == toward:
                continue
            load_type = graph.cell(end[0])[0]
            if SCAN_FLOP.match(load_type) and end[1] == "SI":
                continue
            if is_repeater(load_type, end[1]) and graph.output_net(end[0]) is not None:
                branch, branch_errors = forward(graph, graph.output_net(end[0]), blocks)
                if not branch_errors and branch.si_pins:
                    continue
            side_loads.append(graph.describe(end))
        for other in graph.output_ports.get(net, []):
            if other != port:
                errors.append(f"shares its net with the output port {other}")

        # Step into a partition by its own scan output
        # Between the partition's pin and the port the nets drive only the chain.
        if cell_type in blocks and driver[1] == SCAN_OUT:
            errors += [f"passes a net that also drives {load}" for load in side_loads]
            inner = blocks[cell_type].outputs.get(f"{SCAN_OUT}[{driver[2]}]")
            if inner is None or inner[2]:
                errors.append(f"comes from {name}/{SCAN_OUT}[{driver[2]}], which fails in {cell_type}")
                return None, tally, errors
            tally.add(inner[1])
            return f"{name}/{inner[0]}", tally, errors

        # Step back through a buffer or inverter
        if cell_type is None:
            errors.append(f"comes from {graph.describe(driver)}")
            return None, tally, errors
        if not is_repeater(cell_type, "A") or driver[1] != "Y" or not pins.get("A"):
            errors.append(f"is driven by {graph.describe(driver)}")
            return None, tally, errors
        tally.count(graph, driver[0])
        toward = driver[0]
        net = graph.find(pins["A"][0])
    errors.append("runs in a loop of buffers")
    return None, tally, errors


def enable_source(graph, net, cache, buffers):
    """Return the input port behind a net through buffers alone, or what stops the walk."""
    path = []
    result = ("stop", "a loop of buffers")
    while net not in path:
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        driver = graph.driver(net)
        if driver[0] == "port":
            result = ("port", driver[1])
            break
        if driver[0] in ("constant", "undriven", "multiple"):
            result = ("stop", graph.describe(driver))
            break
        cell_type, name, pins = graph.cell(driver[0])
        if not BUFFER.match(cell_type) or not pins.get("A"):
            result = ("stop", graph.describe(driver))
            break
        buffers.add(driver[0])
        net = graph.find(pins["A"][0])
    for visited in path:
        cache[visited] = result
    return result


def check_level(module, macros, blocks):
    level = Level(module)
    graph = Graph(module, macros, blocks)
    name = module.name
    flops = [index for index, cell in enumerate(module.cells) if SCAN_FLOP.match(cell[0])]
    instances = [cell for cell in module.cells if cell[0] in blocks]
    say(f"{name}: {len(module.cells)} instances, {len(flops)} scan flops, {len(instances)} partitions")
    for port in (SCAN_IN, SCAN_OUT, SCAN_ENABLE):
        if port not in module.ports:
            stop(f"{name} has no port {port}")

    # Scan inputs reach SI pins alone
    inputs = module.bits(SCAN_IN)
    passed = through = si_pins = 0
    buffers, inverters = set(), set()
    for bit in inputs:
        tally, errors = forward(graph, graph.find(bit), blocks)
        if not errors and tally.si_pins == 0:
            errors.append("reaches no SI pin")
        level.inputs[bit] = (tally, errors)
        level.errors += [f"{name}: {bit} {error}" for error in errors]
        passed += not errors
        through += tally.partition
        si_pins += tally.si_pins
        buffers |= tally.buffers
        inverters |= tally.inverters
    say(f"{name}: {len(inputs)} scan inputs, {passed} reach only SI pins ({si_pins} SI pins, "
        f"{through} inputs through a partition, {len(buffers)} buffers, {len(inverters)} inverters)")

    # Scan outputs come from scan flops alone
    outputs = module.bits(SCAN_OUT)
    passed = through = shared = 0
    buffers, inverters = set(), set()
    for bit in outputs:
        source, tally, errors = backward(graph, bit, blocks)
        level.outputs[bit] = (source, tally, errors)
        level.errors += [f"{name}: {bit} {error}" for error in errors]
        passed += not errors
        through += tally.partition
        shared += tally.shared
        buffers |= tally.buffers
        inverters |= tally.inverters
    say(f"{name}: {len(outputs)} scan outputs, {passed} driven only by a scan flop ({through} from a partition, "
        f"{shared} share a repair buffer with the flop's own loads, {len(buffers)} buffers, "
        f"{len(inverters)} inverters)")

    # Shift enables come from scan_en through buffers alone
    cache = {}
    buffers = set()
    enables = [(cell_name, "SE", pins.get("SE")) for cell_type, cell_name, pins in
               (graph.cell(index) for index in flops)]
    enables += [(cell_name, SCAN_ENABLE, pins.get(SCAN_ENABLE)) for cell_type, cell_name, pins in instances]
    bad = []
    for cell_name, pin, bits in enables:
        if not bits:
            bad.append(f"{cell_name}/{pin} is not connected")
            continue
        source = enable_source(graph, graph.find(bits[0]), cache, buffers)
        if source != ("port", SCAN_ENABLE):
            bad.append(f"{cell_name}/{pin} comes from {source[1]}")
    level.errors += [f"{name}: {error}" for error in bad]
    say(f"{name}: {len(flops)} SE pins and {len(instances)} partition {SCAN_ENABLE} pins, "
        f"{len(enables) - len(bad)} on {SCAN_ENABLE} through buffers only ({len(buffers)} buffers)")
    return level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="routed netlist of a partition that the top instantiates")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF (default the kit's)")
    args = parser.parse_args()

    # Read the pin directions
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = args.lef or sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")
                              + glob.glob(f"{platform}/lef/fakeram*.lef"))
    if not lefs:
        stop(f"no LEF files in {platform}/lef")
    macros = read_lef_pins(lefs)
    say(f"pin directions of {len(macros)} cells from {len(lefs)} LEF files")

    # Check each partition, then the top through them
    levels = []
    blocks = {}
    for path in args.block:
        level = check_level(read_netlist(path), macros, {})
        blocks[level.module.name] = level
        levels.append(level)
    top = check_level(read_netlist(args.netlist), macros, blocks)
    levels.append(top)

    errors = [error for level in levels for error in level.errors]
    for error in errors[:SHOWN]:
        say(f"error: {error}")
    if len(errors) > SHOWN:
        say(f"error: and {len(errors) - SHOWN} more")
    if errors:
        say(f"FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''}")
        sys.exit(1)
    say(f"PASS, {len(top.inputs)} scan inputs reach only SI pins, {len(top.outputs)} scan outputs come only "
        f"from scan flops, every SE pin is on {SCAN_ENABLE}")


if __name__ == "__main__":
    main()
