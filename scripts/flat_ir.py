#!/usr/bin/env python3
"""Flat static drop of the die against the specification's shares"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"flat_ir: FAIL, {message}", flush=True)
    sys.exit(1)


def write_sources(args):
    try:
        config = tomllib.loads(args.config.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    sources = config.get("power", {}).get("sources", {})
    lines = ["set bump_points [dict create]"]
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{args.config} gives no power.sources.{rail}")
        body = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points)
        lines.append(f"dict set bump_points {rail} [list {body}]")
        print(f"flat_ir: {rail} has {len(points)} source points")
    args.out.write_text("\n".join(lines) + "\n")


def read_sources(path):
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    for rail in RAILS:
        if not sources.get(rail):
            fail(f"{path} gives no power.sources.{rail}")
    return sources


def bumps(args):
    """Compare the configuration's bump points with the floorplan's, or copy them."""
    wanted = read_sources(args.floorplan)
    given = read_sources(args.config)
    def points(sources, rail):
        return sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources[rail])

    same = all(points(given, rail) == points(wanted, rail) for rail in RAILS)
    if same:
        print(f"flat_ir: PASS {args.config} holds the floorplan's {len(wanted['VDD'])} + "
              f"{len(wanted['VSS'])} bump points")
        return 0
    if not args.write:
        print(f"flat_ir: FAIL {args.config} does not hold the bump points of {args.floorplan}; "
              f"run scripts/flat_ir.py bumps --write")
        return 1
    lines = args.config.read_text().splitlines()
    for rail in RAILS:
        body = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in wanted[rail])
        index = [n for n, line in enumerate(lines) if line.startswith(f"sources.{rail} = ")]
        if len(index) != 1:
            fail(f"{args.config} has no single sources.{rail} line")
        lines[index[0]] = f"sources.{rail} = [{body}]"
    args.config.write_text("\n".join(lines) + "\n")
    print(f"flat_ir: {args.config} now holds the bump points of {args.floorplan}")
    return 0


def read_voltages(path):
    """Return each instance's voltage, by name without escapes."""
    if not path.exists():
        fail(f"no voltage file {path}")
    voltages = {}
    with path.open() as stream:
        for row in csv.DictReader(stream):
            try:
                voltages[row["Instance"].replace("\\", "")] = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"{path}: cannot read the row {row}")
    if not voltages:
        fail(f"{path} holds no instance")
    return voltages


def figures(args, flat_dir, block_dir, rail):
    """Return the die's worst drop and the top's share of one rail, each
    with its instance, and the count of partition instances without a
    figure of their own run."""
    flat = read_voltages(flat_dir / f"{rail}.voltage.csv")
    own = read_voltages(block_dir / f"{rail}.voltage.csv")

    # Drop of each instance, in percent of the supply
    def drop(volts):
        return 100.0 * ((args.volts - volts) if rail == "VDD" else volts) / args.volts

    worst_name = max(flat, key=lambda name: drop(flat[name]))
    worst = drop(flat[worst_name])

    # The top's share is the flat drop less the partition's own drop
    top_share = 0.0
    top_name = None
    missing = 0
    for name, volts in flat.items():
        share = drop(volts)
        prefix, _, inner = name.partition("/")
        if inner and prefix in args.partitions:
            if inner not in own:
                missing += 1
                continue
            share -= drop(own[inner])
        if share > top_share:
            top_share, top_name = share, name
    return {"die": (worst, worst_name), "top share": (top_share, top_name),
            "missing": missing, "instances": (len(flat), len(own))}


def check(args):
    failures = 0
    for rail in RAILS:
        after = figures(args, args.flat, args.block, rail)
        if after["missing"]:
            print(f"flat_ir: FAIL {rail}: {after['missing']} partition instances have no figure of their own run")
            failures += 1
        before = None
        if args.before:
            before = figures(args, args.before[0], args.before[1], rail)
            if before["missing"]:
                print(f"flat_ir: FAIL {rail}: {before['missing']} partition instances of the earlier "
                      "layout have no figure of their own run")
                failures += 1

        for label, limit in (("die", args.die_limit), ("top share", args.top_limit)):
            value, where = after[label]
            verdict = "PASS" if value <= limit else "FAIL"
            failures += verdict == "FAIL"
            millivolts = value * args.volts * 10.0
            print(f"flat_ir: {verdict} {rail} {label} drop {value:.2f}% ({millivolts:.1f} mV, "
                  f"at most {limit}%) at {where}")
            if before is not None:
                # The later layout must come out below the earlier one, or
                # with --not-above at most equal to it
                old, old_where = before[label]
                verdict = "PASS" if value < old or (args.not_above and value <= old) else "FAIL"
                failures += verdict == "FAIL"
                print(f"flat_ir: {verdict} {rail} {label} drop {value:.3f}% against {old:.3f}% before "
                      f"(at {old_where}), {value - old:+.3f} points")
        flat_count, own_count = after["instances"]
        print(f"flat_ir: {rail} read {flat_count} flat and {own_count} partition instances")
    print(f"flat_ir: {'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="write the bump points as Tcl")
    sources.add_argument("config", type=Path, help="sign-off configuration with [power] sources")
    sources.add_argument("out", type=Path)
    judge = commands.add_parser("check", help="judge the flat voltages")
    judge.add_argument("flat", type=Path, help="folder with the flat VDD and VSS voltage files")
    judge.add_argument("block", type=Path, help="folder with the partition's own voltage files")
    judge.add_argument("--partitions", nargs="+", default=["u_fit0", "u_fit1", "u_fit2", "u_fit3"])
    judge.add_argument("--volts", type=float, default=0.7)
    judge.add_argument("--die-limit", type=float, default=2.4, help="drop of the die, percent")
    judge.add_argument("--top-limit", type=float, default=1.6, help="the top's share, percent")
    judge.add_argument("--before", type=Path, nargs=2, metavar=("FLAT", "BLOCK"),
                       help="the earlier layout's flat and partition voltage folders; each figure "
                            "must then come out below its earlier value")
    judge.add_argument("--not-above", action="store_true",
                       help="with --before, a figure equal to its earlier value passes too")
    copy = commands.add_parser("bumps", help="compare or copy the floorplan's bump points")
    copy.add_argument("config", type=Path, help="sign-off configuration with [power] sources")
    copy.add_argument("floorplan", type=Path, help="bump points that the top floorplan wrote")
    copy.add_argument("--write", action="store_true", help="copy them into the configuration")
    args = parser.parse_args()
    if args.command == "bumps":
        return bumps(args)
    if args.command == "sources":
        write_sources(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
