#!/usr/bin/env python3
"""Kernel coefficient latency from the table macros to the first register of each lane"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*.*?\*\)|\S", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL")
CLOCK_GATE = re.compile(r"^ICG")
COEF_BITS = 126


def fail(message):
    print(f"coef_latency: FAIL, {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = {}
        self.port_of = {}
        self.cells = []
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{k}]" for k in select]
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]


def constant_width(token):
    size = token.split("'")[0]
    return int(size) if size else 32


def parse_expression(module, tokens, pos):
    """Return the bits of an expression, MSB first, and the next position."""
    token = tokens[pos]
    if token == "{":
        if tokens[pos + 2] == "{" and re.fullmatch(r"\d+", tokens[pos + 1]):
            count = int(tokens[pos + 1])
            inner, pos = parse_expression(module, tokens, pos + 3)
            return inner * count, pos + 2
        bits = []
        pos += 1
        while True:
            part, pos = parse_expression(module, tokens, pos)
            bits += part
            pos += 1
            if tokens[pos - 1] == "}":
                return bits, pos
    if "'" in token:
        return [None] * constant_width(token), pos + 1
    if token[0].isdigit():
        return [None] * 32, pos + 1
    name = token.lstrip("\\")
    if pos + 1 < len(tokens) and tokens[pos + 1] == "[":
        high = int(tokens[pos + 2])
        if tokens[pos + 3] == ":":
            low = int(tokens[pos + 4])
            step = -1 if high >= low else 1
            return module.bits(name, range(high, low + step, step)), pos + 6
        return module.bits(name, [high]), pos + 4
    return module.bits(name), pos + 1


def parse_declaration(module, words):
    kind = words[0]
    body = [w for w in words[1:] if w not in ("wire", "reg", "logic", "signed")]
    width = None
    if body and body[0] == "[":
        width = (int(body[1]), int(body[3]))
        body = body[5:]
    for name in (w.lstrip("\\") for w in body if w != ","):
        if width:
            module.ranges[name] = width
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind


def parse_instance(module, words):
    master = words[0].lstrip("\\")
    pos = 1
    if words[pos] == "#":
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(words[pos], 0)
            pos += 1
            if depth == 0 and words[pos - 1] == ")":
                break
    name = words[pos].lstrip("\\")
    pins = {}
    pos += 2
    while words[pos] == ".":
        pin = words[pos + 1].lstrip("\\")
        pos += 3
        bits = []
        if words[pos] != ")":
            bits, pos = parse_expression(module, words, pos)
        pins[pin] = bits
        pos += 1
        if words[pos] == ",":
            pos += 1
    index = len(module.cells)
    module.cells.append((name, master, pins))
    for pin, bits in pins.items():
        for offset, net in enumerate(reversed(bits)):
            if net:
                module.loads[net].append((index, pin, offset))


def read_netlist(path, modules):
    with open(path) as text:
        tokens = TOKEN.findall(COMMENT.sub(" ", text.read()))
    tokens = [t for t in tokens if not t.startswith("(*")]
    module = None
    statement = []
    for token in tokens:
        if token == "module" and not statement:
            module = None
            statement = [token]
            continue
        if token == "endmodule":
            for name in module.ports:
                for offset, net in enumerate(reversed(module.bits(name))):
                    module.port_of[net] = (name, offset)
            modules[module.name] = module
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            module = Module(words[1].lstrip("\\"))
        elif words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            parse_declaration(module, words)
        elif words[0] == "assign":
            equal = words.index("=")
            left, _ = parse_expression(module, words, 1)
            right, _ = parse_expression(module, words, equal + 1)
            for target, source in zip(reversed(left), reversed(right)):
                if target and source:
                    module.aliases[source].append(target)
        elif module and words[0] not in ("timescale", "`timescale", "parameter", "localparam"):
            parse_instance(module, words)


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def lane_of(lane_re, prefix, cell, pins, directions):
    """Match a register by its instance name, or by its output net where synthesis named the cell."""
    names = [cell]
    if re.fullmatch(r"\$.*|_\d+_", cell):
        names = [net for pin, bits in pins.items() if directions.get(pin) == "OUTPUT" for net in bits if net]
    for name in names:
        match = lane_re.search(f"{prefix}.{name}" if prefix else name)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="rcf_top netlist, then the rcf_fit netlist if separate")
    parser.add_argument("--top", default="rcf_top")
    parser.add_argument("--lanes-pattern", default=r"^(.*?\bu_lane(?:\[\d+\])?)\.",
                        help="regular expression whose group 1 is the lane instance of a register")
    parser.add_argument("--table-pattern", default=r"(^|\.)u_table\.")
    parser.add_argument("--table-master", default="fakeram_256x128")
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    # Read the netlists and the pin directions
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = args.lef or sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeram*.lef"))
    modules = {}
    for path in args.netlists:
        print(f"coef_latency: reading {path}")
        read_netlist(path, modules)
    directions = read_lef_directions(lefs)
    print(f"coef_latency: {len(modules)} modules, pin directions of {len(directions)} cells from {len(lefs)} LEF files")
    if args.top not in modules:
        fail(f"module {args.top} not found")

    # Walk the hierarchy once for the table macros and the lane registers
    lane_re = re.compile(args.lanes_pattern)
    table_re = re.compile(args.table_pattern)
    sources = []
    lanes = set()
    stack = [((), args.top)]
    while stack:
        path, name = stack.pop()
        module = modules[name]
        prefix = ".".join(cell[0] for cell in path)
        for index, (cell, master, pins) in enumerate(module.cells):
            full = f"{prefix}.{cell}" if prefix else cell
            if master in modules:
                stack.append((path + ((cell, name, index),), master))
            elif master not in directions:
                fail(f"no netlist or LEF for {master} ({full})")
            elif master == args.table_master and table_re.search(full):
                sources.append((full, path, module, pins["rd_out"]))
            elif SEQUENTIAL.search(master) and lane_of(lane_re, prefix, cell, pins, directions[master]):
                lanes.add(lane_of(lane_re, prefix, cell, pins, directions[master]))
    sources.sort()
    print(f"coef_latency: table macros: {', '.join(s[0] for s in sources) or 'none'}")
    print(f"coef_latency: lanes: {', '.join(sorted(lanes)) or 'none'}")
    if len(sources) != 2 or not lanes:
        fail("expected two table macros and at least one lane")

    def step(path, module, net):
        """Yield the next nets in (path, module, net, register) form."""
        for target in module.aliases.get(net, ()):
            yield path, module, target, None
        if net in module.port_of and path:
            port, offset = module.port_of[net]
            _, parent_name, index = path[-1]
            parent = modules[parent_name]
            bits = parent.cells[index][2].get(port, [])
            if offset < len(bits) and bits[-1 - offset]:
                yield path[:-1], parent, bits[-1 - offset], None
        for index, pin, offset in module.loads.get(net, ()):
            cell, master, pins = module.cells[index]
            if master in modules:
                child = modules[master]
                if child.ports.get(pin) == "input":
                    yield path + ((cell, module.name, index),), child, child.bits(pin)[-1 - offset], None
                continue
            # Follow a register only through its D pin, so that scan, clock and
            # reset pins add no path.
            sequential = SEQUENTIAL.search(master)
            if CLOCK_GATE.search(master) or master == args.table_master or (sequential and pin != "D"):
                continue
            if directions[master].get(pin) != "INPUT":
                continue
            for out_pin, bits in pins.items():
                if directions[master].get(out_pin) == "OUTPUT":
                    for out_net in bits:
                        if out_net:
                            yield path, module, out_net, (cell, pins, directions[master]) if sequential else None

    # Count the fewest registers from every coefficient bit, stopping at lane registers
    worst = defaultdict(int)
    best = defaultdict(lambda: 99)
    registers = defaultdict(set)
    failures = []
    cap = args.limit + 4
    for source, path, module, rd_out in sources:
        for bit in range(COEF_BITS):
            seen = {}
            reached = defaultdict(lambda: 99)
            queue = deque([(0, path, module, rd_out[-1 - bit])])
            while queue:
                stages, path_now, module_now, net = queue.popleft()
                key = (tuple(c[0] for c in path_now), net)
                if seen.get(key, 99) <= stages:
                    continue
                seen[key] = stages
                for next_path, next_module, next_net, register in step(path_now, module_now, net):
                    if register is None:
                        queue.appendleft((stages, next_path, next_module, next_net))
                        continue
                    prefix = ".".join(c[0] for c in next_path)
                    lane = lane_of(lane_re, prefix, *register)
                    if lane:
                        reached[lane] = min(reached[lane], stages + 1)
                        registers[lane].add(f"{prefix}.{register[0]}")
                    elif stages + 1 < cap:
                        queue.append((stages + 1, next_path, next_module, next_net))
            for lane in sorted(lanes):
                if lane not in reached:
                    failures.append(f"no path from {source}.rd_out[{bit}] to a register of {lane}")
                    continue
                # The macro's read edge counts as the first cycle
                cycles = 1 + reached[lane]
                worst[lane] = max(worst[lane], cycles)
                best[lane] = min(best[lane], cycles)
                if cycles > args.limit:
                    failures.append(f"{source}.rd_out[{bit}] reaches {lane} in {cycles} cycles")

    # Report each lane
    print(f"{'lane':<40}{'registers':>10}{'best':>6}{'worst':>6}")
    for lane in sorted(lanes):
        print(f"{lane:<40}{len(registers[lane]):>10}{best[lane] if lane in worst else '-':>6}{worst[lane] if lane in worst else '-':>6}")
    for line in failures[:20]:
        print(f"coef_latency: {line}")
    if len(failures) > 20:
        print(f"coef_latency: {len(failures) - 20} more")
    if failures:
        print(f"coef_latency: FAIL, {len(failures)} coefficient paths over {args.limit} cycles or missing")
        return 1
    print(f"coef_latency: PASS, {2 * COEF_BITS} coefficient bits reach all {len(lanes)} lanes in at most "
          f"{max(worst.values())} cycles (limit {args.limit})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the input: {error!r}")
