#!/usr/bin/env python3
"""Threshold-voltage share of the standard cells"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM"))
PHYSICAL = (("FILLER", "fill"), ("TAPCELL", "tap"), ("DECAP", "decap"))
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_def(path):
    """Return the design name and its component masters."""
    with open(path) as text:
        content = text.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", content, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", content, re.M | re.S)
    if not design or not section:
        raise ValueError(f"{path}: no DESIGN or COMPONENTS section")
    masters = Counter()
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise ValueError(f"{path}: {sum(masters.values())} components read, {section.group(1)} declared")
    return {design.group(1): masters}


def read_netlist(path):
    """Return every module of a netlist with its instance masters."""
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "module":
                current = modules.setdefault(re.split(r"[\s(;]", line.split()[1])[0].lstrip("\\"), Counter())
            elif words and words[0] == "endmodule":
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    current[match.group(1)] += 1
    return modules


def flatten(name, designs, trail=()):
    """Count leaf masters of a design, expanding every design that was read."""
    if name in trail:
        raise ValueError(f"recursive instance of {name}")
    leaves = Counter()
    for master, count in designs[name].items():
        if master in designs:
            for leaf, inner in flatten(master, designs, trail + (name,)).items():
                leaves[leaf] += count * inner
        else:
            leaves[master] += count
    return leaves


def tally(masters):
    counts = Counter()
    for master, count in masters.items():
        flavour = STANDARD.search(master)
        physical = [kind for prefix, kind in PHYSICAL if master.startswith(prefix)]
        if flavour and physical:
            counts[physical[0]] += count
        elif flavour:
            counts[dict(FLAVOURS)[flavour.group(1)]] += count
        else:
            counts["macro"] += count
    counts["cells"] = sum(counts[name] for _, name in FLAVOURS)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="DEF or gate netlist of each level")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    # Read every level
    designs = {}
    own = []
    for path in args.files:
        print(f"vt_share: reading {path}")
        found = read_def(path) if path.endswith(".def") else read_netlist(path)
        if not found or not any(found.values()):
            raise ValueError(f"{path}: no instances found")
        designs.update(found)
        used = {master for masters in found.values() for master in masters}
        tops = [name for name in found if name not in used]
        own += [(f"{name} ({path.split('/')[-1]})", found[name]) for name in tops]

    # Tally each level, then each top with its blocks expanded
    used = {master for masters in designs.values() for master in masters}
    rows = [(label, tally(masters)) for label, masters in own]
    for name in designs:
        if name not in used and any(master in designs for master in designs[name]):
            rows.append((f"{name} overall", tally(flatten(name, designs))))

    columns = ["RVT", "LVT", "SLVT", "SRAM", "cells", "fill", "tap", "decap", "macro"]
    print(f"{'level':<36}" + "".join(f"{c:>8}" for c in columns) + f"{'SLVT %':>8}")
    failures = []
    for label, counts in rows:
        share = 100.0 * counts["SLVT"] / counts["cells"] if counts["cells"] else 0.0
        print(f"{label:<36}" + "".join(f"{counts[c]:>8}" for c in columns) + f"{share:>8.1f}")
        if counts["cells"] == 0:
            failures.append(f"{label} has no standard cells")
        elif share > args.limit:
            failures.append(f"{label} has {share:.1f} % SLVT cells")

    # Flag blocks that a top uses but that were not read
    for name in designs:
        if name not in used:
            for master in flatten(name, designs):
                if not STANDARD.search(master) and not master.startswith("fakeram"):
                    failures.append(f"{name} uses {master}, which was not read")

    for line in failures:
        print(f"vt_share: {line}")
    if failures:
        print(f"vt_share: FAIL, {len(failures)} of the checks above (SLVT limit {args.limit:g} %)")
        return 1
    print(f"vt_share: PASS, SLVT share at or below {args.limit:g} % at every level")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"vt_share: FAIL, cannot read the input: {error}")
        sys.exit(1)
