#!/usr/bin/env python3
"""Scan flush test of a routed netlist"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
CHECKER = os.path.join(ROOT, "tb", "scan", "scan_flush_check.sv")
HARNESS_TOP = "scan_flush_tb"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(?:R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(?:R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(?:R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(?:R|L|SL)$")
CHAIN_LINE = re.compile(r"scan_flush: chain (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+)")
VERDICT_LINE = re.compile(r"scan_flush: (PASS|FAIL) chains (\d+) cycles (\d+)")
DIRECTIONS = ("input", "output", "inout")

started = time.monotonic()


def progress(message):
    print(f"scan_flush: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"scan_flush: FAIL, {message}", flush=True)
    sys.exit(1)


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return TOKEN.findall(COMMENT.sub(" ", text))


def constant_bits(token):
    size, value = token.split("'")
    width = int(size) if size else 32
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        digits = format(int(digits), "b")
        base = "b"
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = ""
    for digit in digits:
        if digit in "xz?":
            bits += digit.replace("?", "z") * per_digit
        else:
            bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def read_range(tokens, pos):
    if pos < len(tokens) and tokens[pos] == "[":
        close = tokens.index("]", pos)
        inside = tokens[pos + 1:close]
        if len(inside) == 3 and inside[1] == ":":
            return (int(inside[0]), int(inside[2])), close + 1
        return None, close + 1
    return None, pos


class Netlist:
    def __init__(self, name):
        self.name = name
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


def parse_expression(module, tokens, pos):
    token = tokens[pos]

    # Concatenation and replication, MSB first
    if token == "{":
        if tokens[pos + 2] == "{" and tokens[pos + 1].isdigit():
            count = int(tokens[pos + 1])
            inner, pos = parse_expression(module, tokens, pos + 2)
            return inner * count, pos + 1
        bits = []
        pos += 1
        while True:
            part, pos = parse_expression(module, tokens, pos)
            bits += part
            if tokens[pos] == ",":
                pos += 1
            elif tokens[pos] == "}":
                return bits, pos + 1
            else:
                raise ValueError(f"unexpected '{tokens[pos]}' in a concatenation")

    if "'" in token:
        return constant_bits(token), pos + 1
    if tokens[pos + 1] == "[":
        close = tokens.index("]", pos + 1)
        inside = tokens[pos + 2:close]
        if len(inside) == 1:
            return [f"{token}[{inside[0]}]"], close + 1
        return module.bits(token, (int(inside[0]), int(inside[2]))), close + 1
    return module.bits(token), pos + 1


def parse_netlist(path):
    tokens = tokenize(path)
    module = None
    pos = 0
    while pos < len(tokens):
        token = tokens[pos]
        if token == "module":
            if module is not None:
                fail(f"{path} holds more than one module")
            module = Netlist(tokens[pos + 1])
            pos = tokens.index(";", pos) + 1
        elif token == "endmodule":
            pos += 1
        elif token in DIRECTIONS or token == "wire":
            select, pos = read_range(tokens, pos + 1)
            while tokens[pos] != ";":
                if tokens[pos] != ",":
                    if select is not None:
                        module.ranges[tokens[pos]] = select
                    if token != "wire":
                        module.ports[tokens[pos]] = token
                pos += 1
            pos += 1
        elif token == "assign":
            lhs, pos = parse_expression(module, tokens, pos + 1)
            rhs, pos = parse_expression(module, tokens, pos + 1)
            module.assigns.append((lhs, rhs))
            pos += 1
        else:
            cell_type, name = token, tokens[pos + 1]
            pos += 2
            pins = {}
            if tokens[pos] == "(":
                pos += 1
                while tokens[pos] != ")":
                    if tokens[pos] == ",":
                        pos += 1
                        continue
                    pin = tokens[pos + 1]
                    pos += 3
                    if tokens[pos] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], pos = parse_expression(module, tokens, pos)
                    pos += 1
                pos += 1
            if tokens[pos] != ";":
                fail(f"{path}: cannot read the instance {name} of {cell_type}")
            module.cells.append((cell_type, name, pins))
            pos += 1
    if module is None:
        fail(f"{path} holds no module")
    return module


def read_model_ports(paths):
    """Return {module: {port: (direction, range)}} of every module in the files."""
    ports = {}
    for path in paths:
        tokens = tokenize(path)
        pos = 0
        current = None
        while pos < len(tokens):
            token = tokens[pos]
            if token == "module":
                current = {}
                ports[tokens[pos + 1]] = current
            elif token in ("endmodule", "primitive"):
                current = None
            elif token in DIRECTIONS and current is not None:
                pos += 1
                while tokens[pos] in ("reg", "wire", "logic", "signed"):
                    pos += 1
                select, pos = read_range(tokens, pos)
                while tokens[pos] not in (";", ")"):
                    if tokens[pos] in DIRECTIONS:
                        pos -= 1
                        break
                    if tokens[pos] != ",":
                        current[tokens[pos]] = (token, select)
                    pos += 1
            pos += 1
    return ports


class Connectivity:
    def __init__(self, module, models):
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = defaultdict(list)

        # Index every pin bit by its net
        missing = set()
        for index, (cell_type, name, pins) in enumerate(module.cells):
            model = models.get(cell_type)
            if model is None:
                missing.add(cell_type)
                continue
            for pin, bits in pins.items():
                if pin not in model:
                    fail(f"{cell_type} has no pin {pin} (instance {name})")
                direction, select = model[pin]
                msb = select[0] if select else 0
                step = -1 if select is None or select[0] >= select[1] else 1
                for position, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads[bit].append((index, pin, msb + step * position))
        if missing:
            fail(f"no model for the cells {', '.join(sorted(missing))}")

        # Treat each assign as a wire from its source
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                self.aliases[source].append(target)
                self.driver[target] = ("assign", source)

    def cell(self, index):
        return self.module.cells[index]

    def source(self, net):
        """Return the net one buffer, inverter or assign up from net, and the inversion."""
        driver = self.driver.get(net)
        if driver is None:
            return None, 0
        if driver[0] == "assign":
            return driver[1], 0
        cell_type, name, pins = self.cell(driver[0])
        if BUFFER.match(cell_type):
            return pins["A"][0], 0
        if INVERTER.match(cell_type):
            return pins["A"][0], 1
        return None, 0


class Chain:
    def __init__(self, port):
        self.port = port
        self.end = None
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.parity = 0
        self.blocks = []
        self.clocks = set()

    def clock_names(self):
        return ",".join(sorted(clock or "unknown" for clock in self.clocks))


class Level:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains
        self.by_port = {chain.port: chain for chain in chains}

    def stitched(self):
        return [chain for chain in self.chains if chain.end is not None]


def next_stages(graph, net, scan_out, blocks):
    """Follow a net through buffers, inverters and assigns to the next chain stages."""
    stages = {}
    seen = set()
    frontier = [(net, 0, 0, 0)]
    port_bit = re.compile(rf"{re.escape(scan_out)}\[(\d+)\]")
    while frontier:
        bit, inversion, buffers, inverters = frontier.pop()
        if (bit, inversion) in seen:
            continue
        seen.add((bit, inversion))
        found = (inversion, buffers, inverters)
        match = port_bit.fullmatch(bit)
        if match:
            stages[("port", int(match.group(1)))] = found
        for alias in graph.aliases.get(bit, []):
            frontier.append((alias, inversion, buffers, inverters))
        for index, pin, pin_bit in graph.loads.get(bit, []):
            cell_type, name, pins = graph.cell(index)
            if SCAN_FLOP.match(cell_type):
                if pin == "SI":
                    stages[("flop", index)] = found
            elif cell_type in blocks:
                if pin == "scan_in":
                    stages[("block", index, pin_bit)] = found
            elif BUFFER.match(cell_type):
                for output in pins.get("Y", []):
                    frontier.append((output, inversion, buffers + 1, inverters))
            elif INVERTER.match(cell_type):
                for output in pins.get("Y", []):
                    frontier.append((output, inversion ^ 1, buffers, inverters + 1))
    return stages


def clock_root(graph, net, cache):
    """Return the input port behind a clock net, through buffers and clock gates."""
    path = []
    root = None
    for _ in range(64):
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        if graph.module.ports.get(net) == "input":
            root = net
            break
        driver = graph.driver.get(net)
        if driver is None:
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell_type, name, pins = graph.cell(driver[0])
        if BUFFER.match(cell_type) or INVERTER.match(cell_type):
            net = pins["A"][0]
        elif CLOCK_GATE.match(cell_type):
            net = pins["CLK"][0]
        else:
            break
    for visited in path:
        cache[visited] = root
    return root


def reaches_port(graph, net, port):
    """Return the inversion between a port and net through buffers and inverters, or None."""
    inversion = 0
    for _ in range(64):
        if net == port:
            return inversion
        net, inverted = graph.source(net)
        if net is None:
            return None
        inversion ^= inverted
    return None


def trace_chains(graph, args, blocks):
    module = graph.module
    chains = []
    on_chain = set()
    errors = []
    clocks = {}
    for port_bit in reversed(module.bits(args.scan_in)):
        port = int(port_bit[port_bit.rindex("[") + 1:-1])
        chain = Chain(port)
        chains.append(chain)
        net = port_bit
        while True:
            stages = next_stages(graph, net, args.scan_out, blocks)
            if not stages:
                errors.append(f"chain {port} stops after {len(chain.flops)} flops at {net}, "
                              f"which reaches no scan input")
                break
            if len(stages) > 1:
                errors.append(f"chain {port} forks after {len(chain.flops)} flops at {net}")
                break
            (stage, (inversion, buffers, inverters)), = stages.items()
            chain.parity ^= inversion
            chain.buffers += buffers
            chain.inverters += inverters

            # End on a scan output
            if stage[0] == "port":
                chain.end = stage[1]
                break

            # Pass through a block by its own chain
            if stage[0] == "block":
                index, pin_bit = stage[1], stage[2]
                cell_type, name, pins = graph.cell(index)
                inner = blocks[cell_type].by_port.get(pin_bit)
                if inner is None or inner.end is None:
                    errors.append(f"chain {port} enters {name} at scan_in[{pin_bit}], which has no chain")
                    break
                chain.blocks.append((name, inner.port))
                chain.flops += [f"{name}/{flop}" for flop in inner.flops]
                chain.parity ^= inner.parity
                chain.buffers += inner.buffers
                chain.inverters += inner.inverters
                for clock in inner.clocks:
                    chain.clocks.add(clock_root(graph, pins[clock][0], clocks) if pins.get(clock) else None)
                outputs = pins.get(args.scan_out, [])
                net = outputs[len(outputs) - 1 - inner.end] if inner.end < len(outputs) else None
                if net is None or "'" in net:
                    errors.append(f"chain {port} leaves {name} at {args.scan_out}[{inner.end}], "
                                  f"which is not connected")
                    break
                continue

            # Step through a scan flop, which inverts
            index = stage[1]
            cell_type, name, pins = graph.cell(index)
            if index in on_chain:
                errors.append(f"chain {port} reaches the flop {name} a second time")
                break
            on_chain.add(index)
            chain.flops.append(name)
            chain.parity ^= 1
            chain.clocks.add(clock_root(graph, pins["CLK"][0], clocks) if pins.get("CLK") else None)
            if not pins.get("QN"):
                errors.append(f"chain {port} stops at {name}, whose QN is not connected")
                break
            net = pins["QN"][0]

    for chain in chains:
        if None in chain.clocks:
            errors.append(f"chain {chain.port} holds a flop whose clock comes from no input port")
        elif len(chain.clocks) > 1:
            errors.append(f"chain {chain.port} mixes the clocks {chain.clock_names()}")
    return chains, on_chain, errors


def analyze(path, models, blocks, args):
    label = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
    progress(f"{label}: reading {path}")
    module = parse_netlist(path)
    graph = Connectivity(module, models)
    flops = [index for index, cell in enumerate(module.cells) if SCAN_FLOP.match(cell[0])]
    progress(f"{label}: module {module.name}, {len(module.cells)} instances, {len(flops)} scan flops")
    for port in (args.scan_in, args.scan_out, args.scan_enable):
        if port not in module.ports:
            fail(f"{module.name} has no port {port}")

    chains, on_chain, errors = trace_chains(graph, args, blocks)

    # Check that no scan flop is left out
    off_chain = [module.cells[index][1] for index in flops if index not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")

    # Check the shift enables of the flops and the blocks
    bad = []
    for index in sorted(on_chain):
        cell_type, name, pins = graph.cell(index)
        enable = pins["SE"][0] if pins.get("SE") else None
        if reaches_port(graph, enable, args.scan_enable) != 0:
            bad.append(f"{name} SE on {enable}")
    if bad:
        errors.append(f"{len(bad)} scan flops do not take SE from {args.scan_enable}, first {bad[0]}")
    for cell_type, name, pins in module.cells:
        if cell_type in blocks:
            for pin in (args.scan_enable, args.test_mode):
                if pins.get(pin) and pin in module.ports and reaches_port(graph, pins[pin][0], pin) != 0:
                    errors.append(f"{name}.{pin} is not driven from the port {pin}")

    level = Level(module, chains)
    report_chains(level)
    return level, [f"{module.name}: {error}" for error in errors]


def report_chains(level):
    name = level.module.name
    stitched = level.stitched()
    for chain in stitched:
        through = ""
        if chain.blocks:
            through = ", through " + " ".join(f"{block}[{inner}]" for block, inner in chain.blocks)
        print(f"scan_flush: {name} chain {chain.port}: scan_in[{chain.port}] to scan_out[{chain.end}], "
              f"{len(chain.flops)} flops, {chain.buffers} buffers, {chain.inverters} inverters, "
              f"parity {'odd' if chain.parity else 'even'}, clock {chain.clock_names()}{through}")
    if not stitched:
        return
    lengths = [len(chain.flops) for chain in stitched]
    progress(f"{name}: {len(stitched)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    domains = defaultdict(list)
    for chain in stitched:
        domains[chain.clock_names()].append(len(chain.flops))
    for clock, sizes in sorted(domains.items()):
        progress(f"{name}: clock {clock}, {len(sizes)} chains of {min(sizes)} to {max(sizes)} flops")


def shift_values(module, args):
    """Return what drives each input port of the level in shift mode."""
    values = {}
    for port, direction in module.ports.items():
        if direction != "input":
            continue
        if port in args.shift_clock:
            values[port] = "shift_clock"
        elif port in (args.scan_enable, args.test_mode):
            values[port] = "1'b1"
        elif port in args.reset:
            values[port] = f"1'b{args.reset_level}"
        elif port == args.scan_in:
            values[port] = "scan_in"
        else:
            values[port] = "'0"
    return values


def write_harness(path, level, width, args):
    module = level.module
    longest = max(len(chain.flops) for chain in level.stitched())
    lengths = [0] * width
    parity = [0] * width
    for chain in level.stitched():
        if chain.port < width:
            lengths[chain.port] = len(chain.flops)
            parity[chain.port] = chain.parity
    length_value = "{" + ", ".join(f"16'd{length}" for length in reversed(lengths)) + "}"
    parity_value = f"{width}'b" + "".join(str(bit) for bit in reversed(parity))

    column = max(len(port) for port in module.ports) + 1
    connections = [f"    .{port:<{column}}({value})" for port, value in shift_values(module, args).items()]
    connections += [f"    .{port:<{column}}()" for port, direction in module.ports.items()
                    if direction == "output" and port != args.scan_out]
    connections.append(f"    .{args.scan_out:<{column}}(scan_out)")
    lines = [
        f"// Scan flush harness of {module.name}, written by scripts/scan_flush.py",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {HARNESS_TOP};",
        "",
        "  logic shift_clock;",
        f"  logic [{width - 1}:0] scan_in;",
        f"  logic [{width - 1}:0] scan_out;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  scan_flush_check #(",
        f"    .CHAINS  ({width}),",
        f"    .LONGEST ({longest}),",
        f"    .TAIL    ({args.tail}),",
        f"    .PERIOD  ({args.period}),",
        f"    .LENGTHS ({length_value}),",
        f"    .PARITY  ({parity_value})",
        "  ) check (",
        "    .shift_clock (shift_clock),",
        "    .scan_in     (scan_in),",
        "    .scan_out    (scan_out)",
        "  );",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

    # Clear for the longest chain, then stagger one step a chain
    return 2 * longest + width - 1 + args.tail


def write_low_vt_cells(path, used, models, modelled):
    """Write each low-Vt cell as its regular-Vt model and return the cells with neither."""
    lines = ["// Low-Vt cells as their regular-Vt models, written by scripts/scan_flush.py", ""]
    missing = []
    for cell_type in sorted(used):
        flavour = cell_type.rsplit("_", 1)[-1]
        if not cell_type.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        if cell_type in modelled:
            continue
        regular = cell_type[:-len(flavour)] + "R"
        if regular not in modelled:
            missing.append(cell_type)
            continue
        pins = list(models[regular])
        lines.append(f"module {cell_type} ({', '.join(pins)});")
        for pin in pins:
            direction, select = models[regular][pin]
            bus = f" [{select[0]}:{select[1]}]" if select else ""
            lines.append(f"  {direction}{bus} {pin};")
        if pins:
            lines.append(f"  {regular} base ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return missing


def run_simulation(build, file_list, args):
    command = os.environ.get("SIM_CMD")
    if not command:
        fail("SIM_CMD is not set (see tools/tools.mk)")
    argv = shlex.split(command) + ["-f", file_list, "--top", HARNESS_TOP, "--seed", str(args.seed)]
    log = os.path.join(build, "scan_flush.log")
    progress(f"simulating, log in {log}")
    begin = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(argv, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran longer than {args.timeout} s")
        except OSError as error:
            fail(f"cannot start the simulator: {error.strerror}")
    progress(f"simulation ended with status {status} after {time.monotonic() - begin:.0f} s")
    with open(log) as handle:
        return status, handle.read().splitlines()


def read_results(lines, level, width, status):
    """Return the chains that flushed clean and the errors found in the log."""
    results = {}
    verdict = None
    for line in lines:
        match = CHAIN_LINE.search(line)
        if match:
            chain, *values = (int(value) for value in match.groups())
            results[chain] = values
        match = VERDICT_LINE.search(line)
        if match:
            verdict = match.group(1) if int(match.group(2)) == width else "wrong chain count"
        if "mismatch on" in line:
            print(line)

    errors = []
    clean = 0
    if not results:
        print("\n".join(lines[-20:]))
        errors.append("the testbench reported no chain")
    stitched = {chain.port: chain for chain in level.stitched()}
    for port in range(width if results else 0):
        result = results.get(port)
        chain = stitched.get(port)
        if result is None:
            errors.append(f"no result for chain {port}")
        elif chain is not None and (result[0] != len(chain.flops) or result[1] != chain.parity):
            errors.append(f"chain {port} was simulated with another length or parity")
        elif result[3] != 0 or result[2] == 0:
            errors.append(f"chain {port}: {result[3]} of {result[2]} compared bits differ")
        else:
            clean += 1
    if results and len(results) != width:
        errors.append(f"the testbench reported {len(results)} chains, not {width}")
    if verdict is None:
        errors.append("the testbench printed no verdict")
    elif verdict != "PASS":
        errors.append("the testbench reported a failure")
    if status != 0:
        errors.append(f"the simulator exited with status {status}")
    return clean, errors


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist and flush them "
                                                 "in simulation.")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--build", required=True, help="folder for the harness, file list and log")
    parser.add_argument("--chains", type=int, required=True, help="chains expected, one a scan input")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="routed netlist of a block that the level instantiates, simulated in place")
    parser.add_argument("--cells", default=KIT_MODELS, help="folder of the standard-cell models")
    parser.add_argument("--models", nargs="*", help="SRAM models (default rtl/sim/*.v)")
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    parser.add_argument("--scan-enable", dest="scan_enable", default="scan_en")
    parser.add_argument("--test-mode", dest="test_mode", default="test_mode")
    parser.add_argument("--shift-clock", dest="shift_clock", default="clk,hclk",
                        help="clock ports pulsed together in shift")
    parser.add_argument("--reset", default="rst_n,hresetn", help="reset ports held during shift")
    parser.add_argument("--reset-level", dest="reset_level", type=int, choices=(0, 1), default=1)
    parser.add_argument("--period", type=int, default=10, help="shift clock period in ns")
    parser.add_argument("--tail", type=int, default=16, help="steps compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
    parser.add_argument("--trace-only", action="store_true", help="trace and report, simulate nothing")
    args = parser.parse_args()
    args.shift_clock = args.shift_clock.split(",")
    args.reset = args.reset.split(",")
    args.build = os.path.abspath(args.build)
    if args.models is None:
        args.models = sorted(glob.glob(os.path.join(ROOT, "rtl", "sim", "*.v")))

    # Collect the models
    # dff.v of the kit redefines flops of the sequential library for another
    # simulator, so it is left out.
    cell_files = sorted(path for path in glob.glob(os.path.join(args.cells, "*.v"))
                        if os.path.basename(path) != "dff.v")
    if not cell_files:
        fail(f"no cell models in {args.cells}")
    if not args.models:
        fail("no SRAM models")
    for path in args.models + [CHECKER] + args.block + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    models = read_model_ports(cell_files + args.models)
    modelled = set(models)
    for name in sorted(modelled):
        if name.endswith("_ASAP7_75t_R"):
            models.setdefault(name[:-1] + "L", models[name])
            models.setdefault(name[:-1] + "SL", models[name])

    # Trace the blocks, then the level through them
    blocks = {}
    errors = []
    used = set()
    for path in args.block:
        block, block_errors = analyze(path, models, {}, args)
        module = block.module
        errors += block_errors
        blocks[module.name] = block
        models[module.name] = {port: (direction, module.ranges.get(port))
                               for port, direction in module.ports.items()}
        used |= {cell[0] for cell in module.cells}
    level, level_errors = analyze(args.netlist, models, blocks, args)
    module = level.module
    errors += level_errors
    used |= {cell[0] for cell in module.cells}

    # Check that each scan input reaches the scan output of its own index
    width = len(module.bits(args.scan_in))
    if width != args.chains:
        errors.append(f"{module.name} has {width} scan inputs, {args.chains} chains were expected")
    for chain in level.stitched():
        if chain.end != chain.port:
            errors.append(f"{module.name}: chain {chain.port} ends on scan_out[{chain.end}]")
        if not chain.flops:
            errors.append(f"{module.name}: chain {chain.port} holds no flop")
    stitched = level.stitched()
    flops = sum(len(chain.flops) for chain in stitched)
    odd = sum(chain.parity for chain in stitched)
    progress(f"{module.name}: {len(stitched)} of {args.chains} chains traced, {flops} flops, "
             f"{odd} of odd parity, {len(errors)} trace errors")
    for error in errors:
        print(f"scan_flush: trace error: {error}")
    if args.trace_only:
        if errors:
            fail(f"{module.name}: {len(errors)} trace errors")
        print(f"scan_flush: {module.name} traced, {len(stitched)} of {args.chains} chains, {flops} flops")
        return
    if not stitched:
        fail(f"{module.name}: no chain to simulate")

    # Write the harness, the low-Vt cells and the file list
    os.makedirs(args.build, exist_ok=True)
    low_vt = os.path.join(args.build, "scan_flush_cells.v")
    missing = write_low_vt_cells(low_vt, used, models, modelled)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    harness = os.path.join(args.build, f"{HARNESS_TOP}.sv")
    cycles = write_harness(harness, level, width, args)
    file_list = os.path.join(args.build, "scan_flush.f")
    sources = [harness, CHECKER] + cell_files + [low_vt] + args.models + args.block + [args.netlist]
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    progress(f"{module.name}: {cycles} shift cycles at {args.period} ns, {len(sources)} files in {file_list}")

    # Simulate and read the verdict
    status, lines = run_simulation(args.build, file_list, args)
    clean, sim_errors = read_results(lines, level, width, status)
    for error in sim_errors[:40]:
        print(f"scan_flush: simulation error: {error}")
    errors += sim_errors
    result = "PASS" if not errors else "FAIL"
    print(f"scan_flush: {module.name} {result}, {len(stitched)} of {args.chains} chains, {flops} flops, "
          f"{cycles} cycles, {clean} chains flushed clean, {len(errors)} errors")
    sys.exit(0 if not errors else 1)


if __name__ == "__main__":
    main()
