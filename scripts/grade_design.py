#!/usr/bin/env python3
"""Write a speed grade's design files from release 1.1's.

The grade has the same RTL, bench and test cases as release 1.1, so its
design file differs only in the core clock's period and target, which the
bench applies as +period_ns. Writes designs/LEVEL_GRADE.json beside each
designs/LEVEL.json given, and exits 1 if a file has no such clock.

    grade_design.py --grade g15 --clock clk --period-ns 0.6666 designs/rcf_fit.json designs/rcf_top.json
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("designs", nargs="+", type=Path)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()
    for path in args.designs:
        design = json.loads(path.read_text())
        clocks = [c for c in design.get("clocks") or [] if c.get("port") == args.clock]
        if len(clocks) != 1:
            print(f"grade_design: FAIL, {path} has {len(clocks)} clocks on port {args.clock}")
            return 1
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
        out = path.with_name(f"{path.stem}_{args.grade}.json")
        out.write_text(json.dumps(design, indent=2) + "\n")
        print(f"grade_design: {out} from {path}, {args.clock} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
