#!/usr/bin/env python3
"""Routed layout check against the pending list"""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^(setup|hold) WNS( \w+)*\s+(-?[\d.]+ ps|no path)$")
COUNT = re.compile(r"^(global route overflow|router DRC violations)\s+(\d+)$")


def pending_rows(path):
    rows = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, as in the pending list")
    parser.add_argument("pending", type=Path, help="signoff/pending")
    parser.add_argument("reports", type=Path, nargs="+", help="final timing reports of the level")
    parser.add_argument("--counts", type=Path, action="append", default=[],
                        help="route report read for overflow and router DRC counts alone")
    args = parser.parse_args()

    listed = pending_rows(args.pending)
    failures = 0
    slacks = 0
    counts = {}
    for path in args.reports + args.counts:
        if not path.exists():
            print(f"FAIL no report {path}")
            failures += 1
            continue
        count_only = path in args.counts
        for line in path.read_text().splitlines():
            match = SLACK.match(line)
            if match and not count_only:
                slacks += 1
                text = match.group(3)
                if text == "no path":
                    print(f"note {path.name}: {line.split('  ')[0]} has no path")
                    continue
                value = float(text.split()[0])
                if value < 0.0:
                    row = f"{args.level}:slack"
                    verdict = "listed" if row in listed else "FAIL"
                    print(f"{verdict} {path.name}: {line.strip()}")
                    failures += 0 if row in listed else 1
                continue
            if match:
                continue
            match = COUNT.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))

    # Overflow and router markers
    for name, row in (("global route overflow", "routing"), ("router DRC violations", "routing")):
        if name not in counts:
            print(f"FAIL no '{name}' line in the reports")
            failures += 1
            continue
        value = counts[name]
        if value > 0:
            listed_row = f"{args.level}:{row}" in listed
            print(f"{'listed' if listed_row else 'FAIL'} {name}: {value}")
            failures += 0 if listed_row else 1
        else:
            print(f"PASS {name}: 0")
    if slacks == 0:
        print("FAIL no slack figure in the reports")
        failures += 1
    else:
        print(f"read {slacks} slack figures")

    print(f"route check {args.level}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
