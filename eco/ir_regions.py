#!/usr/bin/env python3
"""Hot windows of a static drop map"""

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")

# Row cells without a supply current of their own
PHYSICAL = ("FILLER_", "PHY_EDGE_ROW_", "TAP_")


def fail(message):
    print(f"ir_regions: FAIL, {message}", flush=True)
    sys.exit(1)


def read_drops(path, rail, volts, skip=()):
    """Return [(drop in %, x, y, instance)] of the logic cells, worst first.

    Instances that match a pattern of skip (blocks and macros, whose load
    nodes no strap of this level can reach) are left out.
    """
    if not path.exists():
        fail(f"no voltage file {path}")
    points = []
    skipped = 0
    with path.open() as stream:
        for row in csv.DictReader(stream):
            try:
                name = row["Instance"].replace("\\", "")
                x, y = float(row["X location"]), float(row["Y location"])
                value = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: cannot read the row {row}")
            if name.startswith(PHYSICAL):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in skip):
                skipped += 1
                continue
            drop = volts - value if rail == "VDD" else value
            points.append((100.0 * drop / volts, x, y, name))
    if not points:
        fail(f"{path} holds no logic cell")
    if skip and not skipped:
        fail(f"{path}: no instance matches {' '.join(skip)}")
    points.sort(reverse=True)
    return points


def pick_windows(points, side, share, hot_pct, count):
    """Greedy windows centred on the worst cell not yet covered."""
    worst = points[0][0]
    half = side / 2.0
    windows = []
    for drop, x, y, name in points:
        if drop < share * worst and drop < hot_pct:
            break
        if any(abs(x - wx) <= half and abs(y - wy) <= half for _, wx, wy, _ in windows):
            continue
        if drop < hot_pct and sum(1 for window in windows if window[0] < hot_pct) >= count:
            continue
        windows.append((drop, x, y, name))
    return worst, [(drop, x - half, y - half, x + half, y + half, name) for drop, x, y, name in windows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", type=Path, nargs="+",
                        help="folders with VDD.voltage.csv and VSS.voltage.csv; each map gives its "
                             "own windows, and a window whose centre lies in an earlier one is left out")
    parser.add_argument("--limits", type=Path, required=True, help="the level's locked limits file")
    parser.add_argument("--out", type=Path, required=True, help="Tcl file to write")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--window", type=float, default=20.0, help="window side in um")
    parser.add_argument("--share", type=float, default=0.8,
                        help="take windows down to this share of the rail's worst drop")
    parser.add_argument("--hot", type=float, default=0.8,
                        help="share of the limit above which every window is taken")
    parser.add_argument("--count", type=int, default=4, help="windows per rail below the hot share")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="leave out instances that match (blocks, macros); may repeat")
    args = parser.parse_args()

    try:
        limits = tomllib.loads(args.limits.read_text())
        limit = float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no [limits] ir_drop_pct in {args.limits} ({error})")

    maps = " ".join(str(path) for path in args.maps)
    lines = [f"# Hot windows from {maps}" + (f", without {' '.join(args.skip)}" if args.skip else ""),
             f"set ir_limit_pct {limit}",
             "set hot_windows {"]
    worst_lines = []
    for rail in RAILS:
        taken = []
        for number, folder in enumerate(args.maps):
            points = read_drops(folder / f"{rail}.voltage.csv", rail, args.volts, args.skip)
            worst, windows = pick_windows(points, args.window, args.share, args.hot * limit, args.count)
            _, x, y, name = points[0]
            if number == 0:
                worst_lines.append(f"  {rail} {{{worst:.4f} {{{name}}} {x:.3f} {y:.3f}}}")
            print(f"ir_regions: {rail} worst {worst:.3f}% of {limit}% at {name} ({x:.2f}, {y:.2f}) "
                  f"in {folder}, {len(windows)} windows", flush=True)
            for drop, x0, y0, x1, y1, cell in windows:
                centre_x, centre_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
                if any(a0 <= centre_x <= a1 and b0 <= centre_y <= b1 for a0, b0, a1, b1 in taken):
                    print(f"ir_regions:   {x0:7.2f} {y0:7.2f} to {x1:7.2f} {y1:7.2f}  {drop:.3f}%  {cell}, "
                          "inside an earlier window", flush=True)
                    continue
                taken.append((x0, y0, x1, y1))
                lines.append(f"  {{{rail} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {drop:.4f} {{{cell}}}}}")
                print(f"ir_regions:   {x0:7.2f} {y0:7.2f} to {x1:7.2f} {y1:7.2f}  {drop:.3f}%  {cell}", flush=True)
    lines.append("}")
    lines.append("set ir_worst {")
    lines.extend(worst_lines)
    lines.append("}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"ir_regions: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
