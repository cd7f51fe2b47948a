#!/usr/bin/env python3
"""Hand-off views: file list and read-back"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("rcf_fit", "rcf_top")
BLOCK = "rcf_fit"
LIST_NAME = "files.txt"
FUNC_MODE = "func"
CORNER_LIBS = {"slow": "SS", "typical": "TT", "fast": "FF"}
RESULT = re.compile(r"^handoff_check: result (.*)$")


def fail(message):
    print(f"handoff: FAIL, {message}", flush=True)
    sys.exit(1)


def expected_views(level, corners, modes):
    """Return each view's file name and contents, in list order."""
    layout = "layout (GDSII), SRAMs as outlines with pin labels"
    if level != BLOCK:
        layout += f", {BLOCK} merged in"
    views = {
        f"{level}.gds": layout,
        f"{level}.lef": "abstract (LEF), pins and blocked layers",
        f"{level}.v": "netlist (Verilog), with the physical cells",
    }
    for corner in corners:
        views[f"{level}_{corner}.lib"] = f"timing model (Liberty), {corner} corner ({CORNER_LIBS[corner]} cells)"
    for corner in corners:
        views[f"{level}_{corner}.spef"] = f"extracted wires (SPEF), kit's one RC corner, extracted with the {corner} Liberty"
    for mode in modes:
        views[f"{level}_{mode}.sdc"] = f"constraints (SDC), {mode} mode, flattened"
    return views


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_list(args):
    views = expected_views(args.level, args.corners, args.modes)
    present = {path.name for path in args.folder.iterdir() if path.is_file() and path.name != LIST_NAME}
    missing = [name for name in views if name not in present]
    if missing:
        fail(f"{args.folder} lacks {', '.join(missing)}")
    extra = sorted(present - set(views))
    if extra:
        fail(f"{args.folder} holds files that are no view: {', '.join(extra)}")
    if not args.database.is_file():
        fail(f"no database {args.database}")

    lines = [
        f"# Hand-off views of {args.level}",
        f"# database {args.database.absolute()}",
        f"# database sha256 {sha256(args.database)}",
        f"{'file':<24} {'bytes':>11}  {'sha256':<64}  contents",
    ]
    for name, contents in views.items():
        path = args.folder / name
        lines.append(f"{name:<24} {path.stat().st_size:>11}  {sha256(path)}  {contents}")
    (args.folder / LIST_NAME).write_text("\n".join(lines) + "\n")
    print(f"handoff: listed {len(views)} views of {args.level} in {args.folder / LIST_NAME}", flush=True)


def check_list(folder, level, corners, modes):
    """Return the problems of a level's file list."""
    list_path = folder / LIST_NAME
    if not list_path.is_file():
        return [f"no file list {list_path}"]
    listed = {}
    for line in list_path.read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("file "):
            continue
        fields = line.split(maxsplit=3)
        if len(fields) < 3 or not fields[1].isdigit():
            return [f"{list_path}: cannot read the line '{line}'"]
        listed[fields[0]] = (int(fields[1]), fields[2])
    problems = []
    for name in expected_views(level, corners, modes):
        path = folder / name
        if name not in listed:
            problems.append(f"{name} is not in {list_path}")
        elif not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size != listed[name][0] or sha256(path) != listed[name][1]:
            problems.append(f"{name} differs from its size or sha256 in {list_path}")
    return problems


def lef_pins(path, macro):
    """Return the signal pins of a LEF macro."""
    pins = set()
    inside = False
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            current = words[1]
            pins.add(current)
        elif inside and words[0] == "USE" and current and words[1] in ("POWER", "GROUND"):
            pins.discard(current)
        elif inside and words[:2] == ["END", macro]:
            break
    return pins


def liberty_pins(path):
    """Return the pins of a one-cell Liberty view."""
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', path.read_text(), re.M))


def netlist_pins(path, master):
    """Return the pins that each instance of a master connects, as bits."""
    text = path.read_text()
    instances = {}
    for match in re.finditer(rf"^\s*{re.escape(master)}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = set()
        for port in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", match.group(2)):
            name, nets = port.group(1), port.group(2)
            if nets.startswith("{"):
                width = len([net for net in nets[1:-1].split(",") if net.strip()])
                pins.update(f"{name}[{bit}]" for bit in range(width))
            elif nets.strip():
                pins.add(name)
        instances[match.group(1)] = pins
    return instances


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def check_pins(folder, level, corners):
    """Compare a level's LEF and Liberty views pin by pin."""
    lef = folder / level / f"{level}.lef"
    if not lef.is_file():
        return [f"no {lef}"], set()
    pins = lef_pins(lef, level)
    print(f"handoff: {lef.name} has {len(pins)} signal pins", flush=True)
    problems = []
    for corner in corners:
        lib = folder / level / f"{level}_{corner}.lib"
        if not lib.is_file():
            problems.append(f"no {lib}")
            continue
        lib_pins = liberty_pins(lib)
        for name in sorted(pins - lib_pins)[:10]:
            problems.append(f"{lib.name} lacks the pin {name} of {lef.name}")
        for name in sorted(lib_pins - pins)[:10]:
            problems.append(f"{lef.name} lacks the pin {name} of {lib.name}")
        print(f"handoff: {lib.name} has {len(lib_pins)} pins", flush=True)
    return problems, pins


def check_block_connections(folder, pins):
    """Return the partition pins that the top's netlist connects and the LEF lacks."""
    # A connection to a pin that the abstract lacks is left out at the link
    # with no more than a warning, so it is looked for here.
    netlist = folder / LEVELS[1] / f"{LEVELS[1]}.v"
    if not netlist.is_file():
        return [f"no {netlist}"]
    instances = netlist_pins(netlist, BLOCK)
    if not instances:
        return [f"{netlist.name} has no instance of {BLOCK}"]
    problems = []
    for name, connected in sorted(instances.items()):
        for pin in sorted(connected - pins)[:10]:
            problems.append(f"{netlist.name}: {name} connects {pin}, which {BLOCK}.lef lacks")
        print(f"handoff: {name} connects {len(connected)} pins of {BLOCK}", flush=True)
    return problems


def run_session(args, level, corner, mode):
    """Read one level back at one corner and mode and return its figures."""
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ, LEVEL=level, LEVEL_DIR=str(work), CHECK_CORNER=corner, CHECK_MODE=mode,
               CHECK_VIEW_DIR=str(args.folder / level))
    if level != BLOCK:
        env["CHECK_BLOCK_DIR"] = str(args.folder / BLOCK)
    start = time.time()
    try:
        with log.open("w") as stream:
            status = subprocess.run(args.run + [str(args.session)], env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        log.write_text(f"{error}\n")
        status = "no start"
    figures = {"status": status, "seconds": time.time() - start, "log": log}
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        match = RESULT.match(line)
        if match:
            figures.update(word.split("=", 1) for word in match.group(1).split())
    if status != 0:
        print(f"handoff: {level} {mode} {corner} failed (exit {status}), last lines of {log}:", flush=True)
        for line in lines[-12:]:
            print(f"  {line}", flush=True)
    return figures


def check(args):
    problems = []

    # Check each level's files against its list
    for level in LEVELS:
        found = check_list(args.folder / level, level, args.corners, args.modes)
        print(f"handoff: {level} file list, {plural(len(found), 'problem')}", flush=True)
        problems += [f"{level}: {problem}" for problem in found]

    # Compare the views pin by pin, and the partition's with the top
    for level in LEVELS:
        found, pins = check_pins(args.folder, level, args.corners)
        if level == BLOCK and pins:
            found += check_block_connections(args.folder, pins)
        print(f"handoff: {level} pins of the views, {plural(len(found), 'problem')}", flush=True)
        problems += found

    # Read each level back, func at every corner and the other modes once
    sessions = [(level, corner, FUNC_MODE) for level in LEVELS for corner in args.corners]
    sessions += [(level, args.corners[0], mode) for level in LEVELS for mode in args.modes if mode != FUNC_MODE]
    rows = []
    for level, corner, mode in sessions:
        print(f"handoff: reading {level} back at the {corner} corner, {mode} mode", flush=True)
        figures = run_session(args, level, corner, mode)
        rows.append((level, corner, mode, figures))
        if figures["status"] != 0:
            problems.append(f"{level} {mode} {corner}: the read-back failed, see {figures['log']}")
        elif "setup_wns" not in figures:
            problems.append(f"{level} {mode} {corner}: no result line in {figures['log']}")
        else:
            print(f"handoff: {level} {mode} {corner} linked {figures['cells']} cells, {figures['missing_cells']}"
                  f" cells and {figures['missing_pins']} pins without a view, {figures['unannotated_nets']}"
                  f" unannotated nets, setup WNS {figures['setup_wns']} ps, hold WNS {figures['hold_wns']} ps"
                  f" ({figures['seconds']:.0f} s)", flush=True)

    # Write the table
    table = [f"{'level':<8} {'mode':<6} {'corner':<8} {'cells':>7} {'no view':>8} {'unannotated':>12}"
             f" {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}  result"]
    for level, corner, mode, figures in rows:
        verdict = "pass" if figures["status"] == 0 else "fail"
        if "setup_wns" in figures:
            missing = int(figures["missing_cells"]) + int(figures["missing_pins"])
            table.append(f"{level:<8} {mode:<6} {corner:<8} {figures['cells']:>7} {missing:>8}"
                         f" {figures['unannotated_nets']:>12} {figures['setup_wns']:>10} {figures['setup_tns']:>10}"
                         f" {figures['hold_wns']:>9} {figures['hold_tns']:>9}  {verdict}")
        else:
            table.append(f"{level:<8} {mode:<6} {corner:<8} {'':>7} {'':>8} {'':>12} {'':>10} {'':>10} {'':>9}"
                         f" {'':>9}  {verdict}")
    report = args.work / "handoff_check.rpt"
    report.write_text("\n".join(table + [""] + problems) + "\n")
    print("\n".join(table), flush=True)
    for problem in problems:
        print(f"handoff: {problem}", flush=True)
    if problems:
        fail(f"{plural(len(problems), 'problem')}, see {report}")
    print(f"handoff: PASS, {len(rows)} read-backs, {report}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="write the file list of a level's folder")
    listing.add_argument("folder", type=Path)
    listing.add_argument("level")
    listing.add_argument("--database", type=Path, required=True)
    listing.add_argument("--corners", nargs="+", required=True)
    listing.add_argument("--modes", nargs="+", required=True)

    reading = commands.add_parser("check", help="read the views of both levels back")
    reading.add_argument("folder", type=Path)
    reading.add_argument("--work", type=Path, required=True)
    reading.add_argument("--session", type=Path, required=True, help="read-back script of one level, corner and mode")
    reading.add_argument("--corners", nargs="+", required=True)
    reading.add_argument("--modes", nargs="+", required=True)
    reading.add_argument("--timeout", type=float, default=900.0)
    reading.add_argument("--run", type=shlex.split, required=True, help="command that runs a session script")

    args = parser.parse_args()
    if args.command == "list":
        write_list(args)
        return
    if not args.run:
        fail("no command to run the read-back with")
    args.work.mkdir(parents=True, exist_ok=True)
    check(args)


if __name__ == "__main__":
    main()
