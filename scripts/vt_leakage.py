#!/usr/bin/env python3
"""Cells, power and leakage by threshold-voltage flavour.

Reads the instance table of a sign-off run's power check
(build/signoff/LEVEL/power/instances.tsv: instance, cell, internal,
switching, leakage and total power in W) and prints, per flavour (RVT, LVT,
SLVT, and the rest: memories, partitions and physical cells), the number of
instances, their total power and their leakage in mW. Exits 1 on a missing
or unparsed table.

    vt_leakage.py INSTANCES.tsv [INSTANCES.tsv ...]
"""

import csv
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 1
    for path in sys.argv[1:]:
        totals = {}
        try:
            with open(path) as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
            for row in rows:
                match = FLAVOUR.search(row["cell"])
                flavour = NAMES[match.group(1)] if match else "other"
                entry = totals.setdefault(flavour, [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += float(row["total_w"])
                entry[2] += float(row["leakage_w"])
        except (OSError, KeyError, ValueError) as error:
            print(f"vt_leakage: FAIL, {path}: {error}")
            return 1
        if not rows:
            print(f"vt_leakage: FAIL, {path}: no instance")
            return 1
        print(f"{path}")
        print(f"{'flavour':8} {'instances':>10} {'power mW':>10} {'leakage mW':>11}")
        for flavour in ("RVT", "LVT", "SLVT", "other"):
            count, power, leak = totals.get(flavour, [0, 0.0, 0.0])
            print(f"{flavour:8} {count:10d} {power * 1e3:10.3f} {leak * 1e3:11.4f}")
        count = sum(v[0] for v in totals.values())
        power = sum(v[1] for v in totals.values())
        leak = sum(v[2] for v in totals.values())
        print(f"{'all':8} {count:10d} {power * 1e3:10.3f} {leak * 1e3:11.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
