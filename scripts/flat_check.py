#!/usr/bin/env python3
"""Flat timing check"""

import argparse
import re
import sys
from pathlib import Path

INSERTION_MAX_PS = 650.0
SKEW_MAX_PS = 120.0
MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")

ARRIVAL = re.compile(r"^(\w+) arrival\s+(-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps, (\d+) registers$")
FIGURE = re.compile(r"^(\w+ arrival spread|setup WNS|setup TNS|hold WNS|hold TNS)\s+(-?[\d.]+) ps$")


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        match = ARRIVAL.match(line)
        if match:
            clock = match.group(1)
            figures[f"{clock} insertion"] = float(match.group(3))
            figures[f"{clock} registers"] = int(match.group(5))
            continue
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        raise ValueError(f"{path}: unparsed line: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="folder with PREFIX_MODE_CORNER.rpt")
    parser.add_argument("--prefix", default="flat", help="the reports' prefix (flat, ir_eco_flat)")
    args = parser.parse_args()

    failures = 0
    for mode in MODES:
        for corner in CORNERS:
            path = args.reports / f"{args.prefix}_{mode}_{corner}.rpt"
            if not path.exists():
                print(f"FAIL {mode} {corner}: no report {path}")
                failures += 1
                continue
            try:
                figures = read_report(path)
            except ValueError as error:
                print(f"FAIL {mode} {corner}: {error}")
                failures += 1
                continue

            # Judge each figure against its limit
            checks = [
                ("clk insertion", "max", INSERTION_MAX_PS),
                ("clk arrival spread", "max", SKEW_MAX_PS),
                ("setup WNS", "min", 0.0),
                ("hold WNS", "min", 0.0),
            ]
            for name, kind, limit in checks:
                if name not in figures:
                    print(f"FAIL {mode} {corner}: no figure '{name}' in {path}")
                    failures += 1
                    continue
                value = figures[name]
                good = value <= limit if kind == "max" else value >= limit
                verdict = "PASS" if good else "FAIL"
                bound = "at most" if kind == "max" else "at least"
                print(f"{verdict} {mode:5} {corner:4} {name:20} {value:8.1f} ps ({bound} {limit:.0f} ps)")
                failures += 0 if good else 1
            if figures.get("clk registers", 0) == 0:
                print(f"FAIL {mode} {corner}: no clk register timed")
                failures += 1

    print(f"flat timing: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
