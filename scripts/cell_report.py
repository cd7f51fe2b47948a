#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
VT_SUFFIX = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def read_instances(netlist):
    masters = Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def kind_of(master, macros):
    if master in macros:
        return "macro"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def vt_of(master):
    for suffix, name in VT_SUFFIX:
        if master.endswith("ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="master names of macros")
    parser.add_argument("--title", default="cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = read_instances(args.netlist)
    if not masters:
        print(f"cell_report: no instances in {args.netlist}", file=sys.stderr)
        return 1

    macros = set(args.macro)
    kinds = Counter()
    vts = Counter()
    area = Counter()
    missing = set()
    for master, count in masters.items():
        kind = kind_of(master, macros)
        kinds[kind] += count
        if master not in sizes:
            missing.add(master)
        area[kind] += count * sizes.get(master, 0.0)
        vt = vt_of(master)
        if vt and kind != "macro":
            vts[vt] += count

    standard = sum(count for kind, count in kinds.items() if kind not in ("macro", "physical"))
    print(f"# {args.title}: {args.netlist}")
    print(f"{'figure':<24}{'count':>10}{'area um2':>14}")
    print(f"{'cells (no macros)':<24}{standard:>10}{sum(a for k, a in area.items() if k not in ('macro', 'physical')):>14.1f}")
    for kind in ("logic", "flop", "clock gate", "macro", "physical"):
        print(f"{kind:<24}{kinds[kind]:>10}{area[kind]:>14.1f}")
    for vt in ("RVT", "LVT", "SLVT"):
        share = 100.0 * vts[vt] / standard if standard else 0.0
        print(f"{vt + ' cells':<24}{vts[vt]:>10}{share:>13.1f}%")
    print(f"{'total area':<24}{'':>10}{sum(area.values()):>14.1f}")
    if missing:
        print(f"# no LEF size for: {' '.join(sorted(missing))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
